/* ============================================================================
   pads.lib : pad cells of the chip as plain logic
   ============================================================================ */

/* The kit's pad cells are marked as pads, which the checker compares at their
   pins as black boxes. Through a box no clock, reset or held test input would
   reach the core, so the checks read these functions in their place. */

library (ttm_eq_pads) {
  delay_model          : table_lookup;
  time_unit            : "1ns";
  voltage_unit         : "1V";
  current_unit         : "1uA";
  capacitive_load_unit (1, pf);
  leakage_power_unit   : "1pW";

  /* Inputs and outputs */
  cell (sg13g2_IOPadIn) {
    area : 0;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    area : 0;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  /* Three-state output */
  cell (sg13g2_IOPadTriOut16mA) {
    area : 0;
    pin (c2p)    { direction : input; }
    pin (c2p_en) { direction : input; }
    pin (pad)    { direction : output; function : "c2p"; three_state : "c2p_en'"; }
  }

  /* Supplies, corners, fillers and bond pads of the ring */
  cell (sg13g2_IOPadVdd)   { area : 0; }
  cell (sg13g2_IOPadVss)   { area : 0; }
  cell (sg13g2_IOPadIOVdd) { area : 0; }
  cell (sg13g2_IOPadIOVss) { area : 0; }
  cell (sg13g2_Corner)      { area : 0; }
  cell (sg13g2_Filler200)   { area : 0; }
  cell (sg13g2_Filler400)   { area : 0; }
  cell (sg13g2_Filler1000)  { area : 0; }
  cell (sg13g2_Filler2000)  { area : 0; }
  cell (sg13g2_Filler4000)  { area : 0; }
  cell (sg13g2_Filler10000) { area : 0; }
  cell (bondpad_70x70) {
    area : 0;
    pin (pad) { direction : input; }
  }
}
