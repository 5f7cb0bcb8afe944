/* ============================================================================
   pads.lib
   Logic of the pad cells for the equivalence check
   ============================================================================ */

/* The kit's pad cells are read as boxes, whose outputs are free. Their logic
   is given here instead, so that the constants held on scan_en and test_mode
   reach the core through the input pads. Supply pads have no signal pins. */

library (scn_pads) {
  delay_model       : table_lookup;
  time_unit         : "1ns";
  voltage_unit      : "1V";
  current_unit      : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process       : 1;
  nom_voltage       : 1.08;
  nom_temperature   : 125;

  cell (sg13g2_IOPadIn) {
    area : 0;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadOut16mA) {
    area : 0;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  cell (sg13g2_IOPadVdd)   { area : 0; }
  cell (sg13g2_IOPadVss)   { area : 0; }
  cell (sg13g2_IOPadIOVdd) { area : 0; }
  cell (sg13g2_IOPadIOVss) { area : 0; }
}
