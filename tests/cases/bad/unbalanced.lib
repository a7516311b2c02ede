library (broken) {
  cell (macro) {
    pin (CLK) {
      internal_power () {
        rise_power (scalar) { values ("1.0"); }
    }
  }
}
