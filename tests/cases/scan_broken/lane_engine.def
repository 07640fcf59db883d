VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - chain0_inverter INVx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - chain0_lockup DLLx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 3240 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
    - chain1_lockup DLLx1_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 9000 3240 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock ( clock_buffer Y ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain0_flop3 CLK )
      ( chain0_lockup CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain1_lockup CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop3 SE ) ( chain1_flop0 SE )
      ( chain1_flop1 SE ) ( chain1_flop2 SE ) + USE SIGNAL ;
    - low ( tie_low L ) ( chain0_flop2 SE ) ( chain0_flop2 D ) ( chain0_flop0 D ) ( chain0_flop1 D ) ( chain0_flop3 D )
      ( chain1_flop0 D ) ( chain1_flop1 D ) ( chain1_flop2 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_q0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_q1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain0_q2 ( chain0_flop2 QN ) ( chain0_inverter A ) + USE SIGNAL ;
    - chain0_q2_inverted ( chain0_inverter Y ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - chain0_q3 ( chain0_flop3 QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_lockup Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_q0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_q1 ( chain1_flop1 QN ) + USE SIGNAL ;
    - chain1_open ( chain1_flop2 SI ) + USE SIGNAL ;
    - chain1_q2 ( chain1_flop2 QN ) ( chain1_lockup D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_lockup Q ) + USE SIGNAL ;
END NETS
END DESIGN
