# Design report case: the gating case cut off inside its components
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sarez_lto ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- clk_core_root BUFx4_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_seq.state_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_seq.state_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- u_seq.state_q\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- u_seq.state_q\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
- u_reg.data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- u_reg.data_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
