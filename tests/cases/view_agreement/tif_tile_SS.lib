/* a tile view whose only cell has another name, as a view written for another block would */
library (tif_tile_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  cell ("tif_tile_spare") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 4.0;
    }
  }
}
