library (efd_part_unparsed_line) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  type (bits_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type (bits_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
  }
  type (bits_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type (bits_24) {
    base_type : array;
    data_type : bit;
    bit_width : 24;
    bit_from : 23;
    bit_to : 0;
  }
  type (bits_32) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type (bits_56) {
    base_type : array;
    data_type : bit;
    bit_width : 56;
    bit_from : 55;
    bit_to : 0;
  }
  type (bits_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type (bits_512) {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
  }
  cell (efd_part) {
    pin (clk) {
      direction : input;
      capacitance : 1;
    }
    pin (drop_clear) {
      direction : input;
      related_power_pin VDD
      capacitance : 1;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 1;
    }
    pin (enq_in_valid) {
      direction : input;
      capacitance : 1;
    }
    pin (enq_out_valid) {
      direction : output;
      capacitance : 1;
    }
    pin (init_done) {
      direction : output;
      capacitance : 1;
    }
    pin (mbist_done) {
      direction : output;
      capacitance : 1;
    }
    pin (mbist_run) {
      direction : input;
      capacitance : 1;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 1;
    }
    bus (upd_valid) {
      bus_type : bits_4;
      direction : input;
      capacitance : 1;
    }
    bus (upd_hash) {
      bus_type : bits_64;
      direction : input;
      capacitance : 1;
    }
    bus (upd_len) {
      bus_type : bits_56;
      direction : input;
      capacitance : 1;
    }
    bus (upd_epoch) {
      bus_type : bits_8;
      direction : input;
      capacitance : 1;
    }
    bus (res_valid) {
      bus_type : bits_4;
      direction : output;
      capacitance : 1;
    }
    bus (res_over) {
      bus_type : bits_8;
      direction : output;
      capacitance : 1;
    }
    bus (res_drop) {
      bus_type : bits_4;
      direction : output;
      capacitance : 1;
    }
    bus (cfg_pkt_threshold) {
      bus_type : bits_24;
      direction : input;
      capacitance : 1;
    }
    bus (cfg_byte_threshold) {
      bus_type : bits_32;
      direction : input;
      capacitance : 1;
    }
    bus (drop_count) {
      bus_type : bits_32;
      direction : output;
      capacitance : 1;
    }
    bus (mbist_fail) {
      bus_type : bits_6;
      direction : output;
      capacitance : 1;
    }
    bus (scan_in) {
      bus_type : bits_4;
      direction : input;
      capacitance : 1;
    }
    bus (scan_out) {
      bus_type : bits_4;
      direction : output;
      capacitance : 1;
    }
    bus (enq_in_data) {
      bus_type : bits_512;
      direction : input;
      capacitance : 1;
    }
    bus (enq_out_data) {
      bus_type : bits_512;
      direction : output;
      capacitance : 1;
    }
  }
}
