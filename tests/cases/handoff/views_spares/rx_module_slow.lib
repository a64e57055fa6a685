library (rx_module_slow) {
  time_unit : "1ns" ;
  cell (rx_module) {
    pin (bist_done) {
      direction : output ;
      timing () {
        related_pin : "core_clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("0.0415") ; }
      }
    }
  }
}
