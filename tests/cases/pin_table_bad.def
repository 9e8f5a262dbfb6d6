VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_table_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 3 ;
    - lane0_bank0 fakeram7_2048x39 + FIXED ( 2160 2160 ) MY ;
    - lane0_bank1 fakeram7_2048x39 + FIXED ( 40000 2160 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 17 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + LAYER M9 ( -11600 -20000 ) ( -10000 20000 )
        + FIXED ( 30000 25000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 49958 ) N ;
    - lane_sample_valid[0] + NET lane_sample_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 20007 19 ) N ;
    - lane_sample_valid[1] + NET lane_sample_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 40007 19 ) N ;
    - lane_sample_valid[2] + NET lane_sample_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 60007 5019 ) N ;
    - lane_sample_valid[3] + NET lane_sample_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 80007 19 ) N ;
    - lane_sample[0] + NET lane_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 20151 19 ) N ;
    - lane_sample[1] + NET lane_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 20295 19 ) N ;
    - lane_sample[2] + NET lane_sample[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 40151 19 ) N ;
    - lane_sample[3] + NET lane_sample[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 40295 19 ) N ;
    - lane_sample[4] + NET lane_sample[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 60151 19 ) N ;
    - lane_sample[6] + NET lane_sample[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 80151 19 ) N ;
    - lane_sample[7] + NET lane_sample[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 80160 19 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30012 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30492 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31452 ) N ;
END PINS
END DESIGN
