/* Timing model of the tt corner, written with tt alone loaded */
library (hint_mapper_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25;
  nom_voltage : 0.70;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("11.52,  737.28");
  }
  cell ("hint_mapper") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("rec_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-53.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("75.3");
        }
      }
    }
    pin("hint_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("11.52,  737.28");
          values("164.9,344.6");
        }
      }
    }
  }
}
