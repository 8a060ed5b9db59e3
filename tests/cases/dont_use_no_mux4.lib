library (no_mux4) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (sg13g2_inv_1) {
    area : 5.4432;
    cell_footprint : "inv";
    pin (Y) {
      direction : "output";
      function : "!A";
    }
    pin (A) {
      direction : "input";
    }
  }
  cell (sg13g2_nand2_1) {
    area : 7.2576;
    cell_footprint : "nand2";
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
  }
}
