library (sueca_tsu_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  cell (sueca_tsu) {
    area : 101.6;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (a) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("3"); }
        fall_constraint (scalar) { values ("3"); }
      }
    }
    pin (b) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("3"); }
        fall_constraint (scalar) { values ("3"); }
      }
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("40"); }
        cell_fall (scalar) { values ("40"); }
        rise_transition (scalar) { values ("8"); }
        fall_transition (scalar) { values ("8"); }
      }
    }
  }
}
