model/sarez_model_pkg.sv
rtl/correlator.sv
tests/unit/correlator_tb.sv
