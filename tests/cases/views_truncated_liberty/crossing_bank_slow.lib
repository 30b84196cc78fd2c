/* ============================================================================
   crossing_bank_slow.lib  Bank timing view cut off in its first pin
   ============================================================================ */
library (crossing_bank_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,249.387");
    index_2("0.7131,2.88,11.52,46.08,92.16");
  }

  cell ("crossing_bank") {
    area : 8822.6496;
    interface_timing : true;
    pin("a_push_valid") {
      direction : output;
      capacitance : 0.1430;
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("214.03,218.82,232.09,283.48,351.88",\
