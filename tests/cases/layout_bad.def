VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sarez_lto ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 27000 N DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
    - u_bank_ok fakeram7_128x64 + FIXED ( 4000 3000 ) N ;
    - u_bank_turned fakeram7_128x64 + FIXED ( 24000 3000 ) W ;
    - u_bank_overlap fakeram7_128x64 + PLACED ( 10000 5000 ) FN ;
    - u_bank_outside fakeram7_128x64 + FIXED ( 50000 3000 ) N ;
    - u_bank_loose fakeram7_128x64 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 2700 2160 ) FS ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
END COMPONENTS

PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2268 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2700 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( u_bank_ok VDD ) ( u_bank_turned VDD ) ( u_bank_overlap VDD ) ( u_bank_outside VDD )
      ( u_bank_loose VDD ) ( tap_0 VDD ) ( buf_1 VDD ) ( buf_0 VSS ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 56160 * ) ;
    - VSS ( u_bank_ok VSS ) ( u_bank_turned VSS ) ( u_bank_overlap VSS ) ( u_bank_outside VSS )
      ( u_bank_loose VSS ) ( buf_1 VSS ) + USE GROUND ;
END SPECIALNETS

NETS 3 ;
    - data_in ( PIN data_in ) ( buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 0 2268 ) ( 2808 * ) ;
    - link ( buf_0 Y ) ( buf_1 A ) + USE SIGNAL ;
    - data_out ( buf_1 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS

END DESIGN
