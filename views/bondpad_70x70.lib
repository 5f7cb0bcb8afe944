/* ============================================================================
 * bondpad_70x70.lib
 * Timing view of the kit's 70 um bond pad
 * ============================================================================
 *
 * The bond pad is metal alone. Its pin joins the pad cell's pad pin and the
 * package, so it has no arcs, and the pad cell's own Liberty carries the
 * board load. One view serves every corner. The pin is an input, as the
 * kit's LEF gives it no direction.
 */

library (bondpad_70x70) {
  delay_model               : table_lookup;
  time_unit                 : "1ns";
  voltage_unit              : "1V";
  current_unit              : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit   : "1kohm";
  leakage_power_unit        : "1nW";
  nom_process               : 1.0;
  nom_voltage               : 1.2;
  nom_temperature           : 25.0;

  cell (bondpad_70x70) {
    area      : 4900.0;
    dont_use  : true;
    dont_touch : true;
    pad_cell  : true;
    pin (pad) {
      direction   : input;
      is_pad      : true;
      capacitance : 0.0;
    }
  }
}
