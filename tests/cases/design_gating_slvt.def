# Design report case: eight clk_core flops of which only the two behind the
# lane 0 gate are gated (25%), and eight of eleven cells SLVT (73%).
VERSION 5.8 ;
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
- lane\[0\].u_gate.u_icg.u_cell ICGx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- lane\[0\].u_avg.count_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
- lane\[0\].u_avg.count_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
- u_seq.enable_and AND2x2_ASAP7_75t_SL + PLACED ( 4860 1350 ) FS ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- clk_core ( PIN clk_core ) ( clk_core_root A ) + USE CLOCK ;
- clk_core_trunk ( clk_core_root Y ) ( u_seq.state_q\[0\]$_DFF_P_ CLK ) ( u_seq.state_q\[1\]$_DFF_P_ CLK )
  ( u_seq.state_q\[2\]$_DFF_P_ CLK ) ( u_seq.state_q\[3\]$_DFF_P_ CLK ) ( u_reg.data_q\[0\]$_DFF_P_ CLK )
  ( u_reg.data_q\[1\]$_DFF_P_ CLK ) ( lane\[0\].u_gate.u_icg.u_cell CLK ) + USE CLOCK ;
- lane\[0\].lane_clk ( lane\[0\].u_gate.u_icg.u_cell GCLK ) ( lane\[0\].u_avg.count_q\[0\]$_DFF_P_ CLK )
  ( lane\[0\].u_avg.count_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( u_seq.enable_and A ) ( u_seq.enable_and B ) ;
- lane\[0\].enable ( u_seq.enable_and Y ) ( lane\[0\].u_gate.u_icg.u_cell ENA ) ;
END NETS
END DESIGN
