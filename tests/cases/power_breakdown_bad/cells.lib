library (case_cells) {
  cell (BUF) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (INV) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (AND2) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (ICG) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
    }
  }
  cell (DFF) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (RAM) {
    memory () {
      type : ram;
    }
    pin (clk) {
      clock : true;
      direction : input;
    }
    bus (rd_out) {
      direction : output;
    }
  }
  cell (wfec_slice) {
    is_macro_cell : true;
    pin ("clk") {
      clock : true;
      direction : input;
    }
  }
  cell (wfec_ctrl) {
    is_macro_cell : true;
    pin ("clk") {
      clock : true;
      direction : input;
    }
  }
}
