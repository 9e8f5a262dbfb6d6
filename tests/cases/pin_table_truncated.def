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
