VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kerria_icu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 98000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1216 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 2160 95580 N DO 1216 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - gen_lane\[0\].u_window_lookup.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 53820 ) FN ;
    - gen_lane\[1\].u_window_lookup.u_sram.u_macro fakeram_256x64 + FIXED ( 30880 53820 ) FN ;
    - gen_lane\[0\].u_pt_lookup.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - gen_lane\[1\].u_pt_lookup.u_sram.u_macro fakeram_256x64 + FIXED ( 30880 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 49950 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 25038 49950 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 30042 49950 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 35046 49950 ) N ;
    - buffer_in_halo BUFx2_ASAP7_75t_R + PLACED ( 19062 60210 ) N ;
END COMPONENTS
PINS 7 ;
    - seg_data\[0\] + NET seg_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 70000 50004 ) N ;
    - cand_data\[0\] + NET cand_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10572 98000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 35004 0 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 40044 0 ) N ;
    - scan_out\[0\] + NET flop_1_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 41004 0 ) N ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 42012 0 ) N ;
    - scan_out\[1\] + NET flop_2_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 43020 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( flop_0 SI ) + USE SIGNAL ;
    - flop_0_qn ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - flop_1_qn ( flop_1 QN ) ( PIN scan_out\[0\] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in\[1\] ) ( flop_2 SI ) + USE SIGNAL ;
    - flop_2_qn ( flop_2 QN ) ( PIN scan_out\[1\] ) + USE SIGNAL ;
    - seg_data\[0\] ( PIN seg_data\[0\] ) ( buffer_in_halo A ) + USE SIGNAL ;
END NETS
END DESIGN
