/* Cut inside a cell, for the leakage report cases */
library (leakage_case) {
  leakage_power_unit : "1pW";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  cell (CASEBUFx1_ASAP7_75t_R) {
    area : 0.08748;
    leakage_power () {
      value : 1510.4;
      when : "A";
      related_pg_pin : VDD;
    }
