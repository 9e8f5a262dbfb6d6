model/sarez_model_pkg.sv
model/model_test.sv
