/* a lane timing view small enough to read, with one or two pins of each port class */
library (lane_budgets_lane) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (irb_lane) {
    area : 100;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    bus (hdr_data) {
      bus_type : bus2;
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (hdr_valid) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (desc_ready) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (mreq_credit) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (mrsp_valid) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (cfg_wr_valid) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-100"); }
        fall_constraint (scalar) { values ("-100"); }
      }
    }
    pin (hdr_ready) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("250"); }
        cell_fall (scalar) { values ("250"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (desc_valid) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("250"); }
        cell_fall (scalar) { values ("250"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (mreq_valid) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("250"); }
        cell_fall (scalar) { values ("250"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (cfg_status) {
      bus_type : bus2;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("250"); }
        cell_fall (scalar) { values ("250"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
