/* ============================================================================
   withdrawn_macro.lib: macro timing views with the withdrawn SRAM
   ============================================================================ */

library (sram_views) {
  time_unit : "1ps";
  capacitive_load_unit (1, fF);

  cell (fakeram7_64x256) {
    area : 1556.1;
    pin (clk) {
      direction : input;
      clock : true;
    }
  }

  cell (fakeram7_256x256) {
    area : 2793.0;
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
