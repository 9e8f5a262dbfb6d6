# u_nor on a cell with Liberty at SS alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leakage_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 13 ;
    - u_sram fakeram7_128x64 + FIXED ( 1000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 20034 1080 ) N ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 20196 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 20412 1080 ) N ;
    - u_add\[3\] FAx1_ASAP7_75t_L + PLACED ( 20466 1350 ) FS ;
    - u_buf BUFx12f_ASAP7_75t_L + PLACED ( 21222 1350 ) FS ;
    - u_xnor XNOR2x2_ASAP7_75t_R + PLACED ( 20034 1620 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 20682 1620 ) N ;
    - u_ao AO32x1_ASAP7_75t_R + PLACED ( 20790 1620 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 21114 1620 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 20034 1890 ) FS ;
    - u_nor CASEINVx1_ASAP7_75t_R + PLACED ( 21330 1890 ) FS ;
    - u_gate ICGx1_ASAP7_75t_R
      + PLACED ( 21546 1890 ) FS ;
END COMPONENTS
END DESIGN
