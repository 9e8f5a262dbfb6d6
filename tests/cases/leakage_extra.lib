/* Cells read at SS alone, for the leakage report cases */
library (leakage_case_extra) {
  leakage_power_unit : "1pW";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  cell (CASEINVx1_ASAP7_75t) {
    area : 0.04374;
    leakage_power () {
      value : 1416.5;
      related_pg_pin : VDD;
    }
  }
  cell (CASEINVx1_ASAP7_75t_R) {
    area : 0.04374;
    leakage_power () {
      value : 1416.5;
      related_pg_pin : VDD;
    }
  }
}
