/* ======================================================================
   bad_clock_tree.lib   lane view whose clock pin has no tree arcs
   ====================================================================== */

/* Bad input of clock_report at the top, given with --liberty in place of
   the lane's own views. The lane keeps a clock pin and one timing check,
   so its clk pin is an active sink, but there is no min_clock_tree_path
   or max_clock_tree_path arc to add. */

library (dcmp_lane_bad) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit            : "1v";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  nom_process             : 1.0;
  nom_temperature         : 100.0;
  nom_voltage             : 0.63;

  cell ("dcmp_lane") {
    area          : 6349.178;
    is_macro_cell : true;
    pin ("clk") {
      direction   : input;
      clock       : true;
      capacitance : 8.3106;
    }
    pin ("rst_n") {
      direction   : input;
      capacitance : 2.3493;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("283.90439");
        }
        fall_constraint (scalar) {
          values ("253.07150");
        }
      }
    }
  }
}
