library (relay_slow) {
  delay_model                    : table_lookup;
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  current_unit                   : "1uA";
  pulling_resistance_unit        : "1kohm";
  leakage_power_unit             : 1pW;
  capacitive_load_unit (1,pF);

  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 20;
  slew_lower_threshold_pct_fall  : 20;
  slew_upper_threshold_pct_rise  : 80;
  slew_upper_threshold_pct_fall  : 80;
  slew_derate_from_library       : 1.0;

  nom_process                    : 1.0;
  nom_temperature                : 125.0;
  nom_voltage                    : 1.08;

  cell ("relay") {
    pin("clk_i") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("rst_ni") {
      direction : input;
      capacitance : 0.0030;
    }
    pin("data_i") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk_i";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.20000");
        }
        fall_constraint(scalar) {
          values("0.20000");
        }
      }
      timing() {
        related_pin : "clk_i";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.05000");
        }
        fall_constraint(scalar) {
          values("0.05000");
        }
      }
    }
    pin("data_o") {
      direction : output;
      timing() {
        related_pin : "clk_i";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.60000");
        }
        cell_fall(scalar) {
          values("0.60000");
        }
        rise_transition(scalar) {
          values("0.10000");
        }
        fall_transition(scalar) {
          values("0.10000");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
