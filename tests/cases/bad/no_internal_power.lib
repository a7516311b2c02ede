library (powerless) {
  cell (macro) {
    pin (CLK) {
      direction : input;
    }
  }
}
