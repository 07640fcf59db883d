VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wateree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 416880 213840 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
TRACKS X 24 DO 8685 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4455 STEP 48 LAYER M5 ;
COMPONENTS 7 ;
    - u_le0 lane_engine + FIXED ( 21600 140400 ) N ;
    - u_le1 lane_engine + FIXED ( 21600 2160 ) FS ;
    - u_le2 lane_engine + FIXED ( 220320 140400 ) FN ;
    - u_le3 lane_engine + FIXED ( 220320 2160 ) S ;
    - u_va vl_arbiter + FIXED ( 142560 79920 ) N ;
    - u_attr_sram0 fakeram_256x128 + FIXED ( 540 108000 ) FN ;
    - u_attr_sram1 fakeram_256x128 + FIXED ( 540 21600 ) N ;
END COMPONENTS
NETS 4 ;
    - cand_0 ( u_le0 cand_data[0] ) ( u_va le0_cand[0] ) + USE SIGNAL ;
    - cand_1 ( u_le1 cand_data[0] ) ( u_va le1_cand[0] ) + USE SIGNAL ;
    - cand_2 ( u_le2 cand_data[0] ) ( u_va le2_cand[0] ) + USE SIGNAL ;
    - cand_3 ( u_le3 cand_data[0] ) ( u_va le3_cand[0] ) + USE SIGNAL
      + ROUTED M8 ( 300000 100000 ) ( 310000 * ) ;
END NETS
END DESIGN
