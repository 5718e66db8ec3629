/* A small Liberty in the layout of write_timing_model's, for tests/lib_ports */
library (lib_ports_small) {
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("out") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "out";
        timing_type : rising_edge;
      }
    }
    bus("in") {
      bus_type : in;
      direction : input;
    pin("in[0]") {
      direction : input;
      capacitance : 0.0030;
    }
    }
  }
}
