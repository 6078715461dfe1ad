library (reset_stage_cells) {
  delay_model : table_lookup;
  cell (TIEHIx1_ASAP7_75t_L) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pg_pin (VDD) { pg_type : primary_power; }
    pg_pin (VSS) { pg_type : primary_ground; }
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (HB1xp67_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFASRHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) {
      clear : "!SETN";
      clear_preset_var1 : L;
      clear_preset_var2 : L;
      clocked_on : "CLK";
      next_state : "!D";
      preset : "!RESETN";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESETN) { direction : input; }
    pin (SETN) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
