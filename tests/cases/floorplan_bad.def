# ==============================================================================
# floorplan_bad.def: placed outline that breaks every floorplan rule
# ==============================================================================
# SRAMs out of order, one mirrored, one off the south edge, no keep-outs,
# a west pin on the south edge, one short chain, and a supply strap on M5.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cht ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 147570 FS DO 3400 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_bin_buffer.u_bank0.u_macro fakeram7_128x64 + FIXED ( 7182 2160 ) N ;
    - u_state.u_h_row0.u_macro fakeram7_128x64 + FIXED ( 28890 2160 ) N ;
    - u_bin_buffer.u_bank1.u_macro fakeram7_128x64 + FIXED ( 50598 2160 ) N ;
    - u_state.u_h_row1.u_macro fakeram7_128x64 + FIXED ( 72306 2160 ) FN ;
    - u_state.u_p_diag.u_macro fakeram7_128x64 + FIXED ( 94014 2160 ) N ;
    - u_state.u_p_off.u_macro fakeram7_128x64 + FIXED ( 115776 30000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 60000 80000 ) N ;
    - chain_last SDFHx1_ASAP7_75t_L + PLACED ( 62000 80000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 95000 149800 ) N ;
    - bin_data[0] + NET bin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 40000 200 ) N ;
    - mat_valid + NET mat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 189958 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 5000 149800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 6000 149800 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 10000 2160 ) ( 10000 147840 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 185000 2160 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_last CLK ) ( u_bin_buffer.u_bank0.u_macro clk ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - link ( chain_first QN ) ( chain_last SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) ;
    - bin_data[0] ( PIN bin_data[0] ) ;
    - mat_valid ( PIN mat_valid ) + ROUTED M8 ( 189958 70000 ) ( 180000 70000 ) ;
END NETS
END DESIGN
