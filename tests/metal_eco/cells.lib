library (drill_cells) {
  cell (sdff) {
    pin (Q) { direction : output; function : "IQ"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "(SCE*SCD)+(SCE'*D)"; }
    test_cell () {
      pin (Q) { direction : output; function : "IQ"; signal_type : test_scan_out; }
      pin (D) { direction : input; }
      pin (SCD) { direction : input; signal_type : test_scan_in; }
      pin (SCE) { direction : input; signal_type : test_scan_enable; }
      ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    }
  }
  cell (and2) {
    pin (X) { direction : "output"; function : "(A*B)"; }
    pin (A) { direction : "input"; }
    pin (B) { direction : "input"; }
  }
  cell (nand2) {
    pin (Y) { direction : "output"; function : "!(A&B)"; }
    pin (A) { direction : "input"; }
    pin (B) { direction : "input"; }
  }
  cell (nor2) {
    pin (Y) { direction : "output"; function : "!(A+B)"; }
    pin (A) { direction : "input"; }
    pin (B) { direction : "input"; }
  }
  cell (inv) {
    pin (Y) { direction : "output"; function : "!A"; }
    pin (A) { direction : "input"; }
  }
  cell (buf) {
    pin (X) { direction : "output"; function : "A"; }
    pin (A) { direction : "input"; }
  }
  cell (tielo) {
    pin (L_LO) { direction : "output"; function : "0"; }
  }
}
