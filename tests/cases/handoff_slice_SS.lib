library (ha_slice_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (ha_slice) {
    area : 58.32;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (req_valid) {
      direction : input;
      capacitance : 1.0;
    }
    pin (rsp_ready) {
      direction : output;
    }
  }
}
