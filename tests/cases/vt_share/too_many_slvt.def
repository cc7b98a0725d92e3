# Four of the ten counted cells are SLVT (40%), over the 35% limit, so check_vt_share.py must fail here.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN too_many_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5500 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6000 0 ) N ;
    - u_ram fakeram7_128x64 + FIXED ( 20000 2000 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
    - u_nand NAND2xp5_ASAP7_75t_SL
      + PLACED ( 2000 0 ) N ;
    - u_nor NOR2xp33_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 3500 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 2500 270 ) FS ;
    - u_xor XOR2xp5_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 3500 270 ) FS ;
END COMPONENTS
END DESIGN
