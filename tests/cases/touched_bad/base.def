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
COMPONENTS 26 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) FS ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1350 ) FS ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1620 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1620 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1890 ) FS ;
    - gate_0 NAND2xp5_ASAP7_75t_L + PLACED ( 5238 1080 ) N ;
    - gate_1 NAND2xp5_ASAP7_75t_L + PLACED ( 5454 1080 ) N ;
    - gate_2 NAND2xp5_ASAP7_75t_L + PLACED ( 5670 1080 ) N ;
    - gate_3 NAND2xp5_ASAP7_75t_L + PLACED ( 5886 1080 ) N ;
    - gate_4 NAND2xp5_ASAP7_75t_L + PLACED ( 6102 1080 ) N ;
    - gate_5 NAND2xp5_ASAP7_75t_L + PLACED ( 5238 1350 ) FS ;
    - gate_6 NAND2xp5_ASAP7_75t_L + PLACED ( 5454 1350 ) FS ;
    - gate_7 NAND2xp5_ASAP7_75t_L + PLACED ( 5670 1350 ) FS ;
    - gate_8 NAND2xp5_ASAP7_75t_L + PLACED ( 5886 1350 ) FS ;
    - gate_9 NAND2xp5_ASAP7_75t_L + PLACED ( 6102 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 3 ;
    - n_root ( flop_0 QN ) ( gate_3 A ) + USE SIGNAL ;
    - n_leaf ( gate_3 Y ) ( gate_4 A ) ( gate_5 A ) + USE SIGNAL
      + ROUTED M2 ( 5300 1100 ) ( 5500 * ) ;
    - n_other ( flop_1 QN ) ( gate_6 A ) + USE SIGNAL ;
END NETS
END DESIGN
