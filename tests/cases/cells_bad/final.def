VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kerria_icu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 42 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1350 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1620 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1620 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1890 ) N ;
    - fast_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 2160 ) N ;
    - fast_1 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 2160 ) N ;
    - fast_2 SDFHx1_ASAP7_75t_SL + PLACED ( 3888 2160 ) N ;
    - fast_3 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 2430 ) N ;
    - fast_4 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 2430 ) N ;
    - fast_5 SDFHx1_ASAP7_75t_SL + PLACED ( 3888 2430 ) N ;
    - fast_6 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 2700 ) N ;
    - fast_7 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 2700 ) N ;
    - fast_8 SDFHx1_ASAP7_75t_SL + PLACED ( 3888 2700 ) N ;
    - fast_9 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 2970 ) N ;
    - fast_10 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 2970 ) N ;
    - fast_11 SDFHx1_ASAP7_75t_SL + PLACED ( 3888 2970 ) N ;
    - fast_12 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 3240 ) N ;
    - fast_13 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 3240 ) N ;
    - fast_14 SDFHx1_ASAP7_75t_SL + PLACED ( 3888 3240 ) N ;
    - fast_15 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 3510 ) N ;
    - fast_16 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 3510 ) N ;
    - fast_17 SDFHx1_ASAP7_75t_SL + PLACED ( 3888 3510 ) N ;
    - fast_18 SDFHx1_ASAP7_75t_SL + PLACED ( 1188 3780 ) N ;
    - fast_19 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 3780 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
