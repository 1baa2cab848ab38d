/* Written for the project's test of liberty_finish.py: a model in the form
 * that write_timing_model gives, one clocked output whose pin carries the
 * capacitance of the block's own net on the port (3 fF), and a supply. */
library (liberty_load_case) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;

  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000");
  }

  cell ("liberty_load_case") {
    area : 1.0
    is_macro_cell : true;
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("clk") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("q") {
      direction : output;
      capacitance : 3.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000");
          values("500.00000,504.00000,512.00000,528.00000,560.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000");
          values("16.00000,24.00000,40.00000,72.00000,136.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000");
          values("498.00000,502.00000,508.00000,520.00000,544.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000");
          values("15.00000,20.00000,31.00000,53.00000,99.00000");
        }
      }
    }
  }
}
