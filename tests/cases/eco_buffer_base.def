VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tambourin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 20 ;
    - u_c1 sg13g2_nand2_1 + PLACED ( 2880 3780 ) N ;
    - u_mix sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - u_c2 sg13g2_nor2_1 + PLACED ( 6720 3780 ) N ;
    - r0$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 2880 7560 ) FS ;
    - r1$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 9600 7560 ) FS ;
    - u_register_file.u_revision_bit0.u_high sg13g2_tiehi + PLACED ( 20160 7560 ) FS ;
    - u_register_file.u_revision_bit0.u_low sg13g2_tielo + PLACED ( 22080 7560 ) FS ;
    - spare_c0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 10080 3780 ) N ;
    - spare_c0_nand2_1_1 sg13g2_nand2_1 + PLACED ( 12000 3780 ) N ;
    - spare_c0_buf_1_2 sg13g2_buf_1 + PLACED ( 13920 3780 ) N ;
    - spare_c0_inv_1_3 sg13g2_inv_1 + PLACED ( 15840 3780 ) N ;
    - spare_c0_tielo_4 sg13g2_tielo + PLACED ( 16800 3780 ) N ;
    - spare_c0_tiehi_5 sg13g2_tiehi + PLACED ( 18720 3780 ) N ;
    - u_load1 sg13g2_inv_1 + PLACED ( 4800 11340 ) N ;
    - u_load2 sg13g2_inv_1 + PLACED ( 6720 11340 ) N ;
    - u_load3 sg13g2_inv_1 + PLACED ( 8640 11340 ) N ;
    - u_load4 sg13g2_inv_1 + PLACED ( 10560 11340 ) N ;
    - u_load5 sg13g2_inv_1 + PLACED ( 12480 11340 ) N ;
    - u_load6 sg13g2_inv_1 + PLACED ( 14400 11340 ) N ;
    - u_load7 sg13g2_inv_1 + PLACED ( 16320 11340 ) N ;
END COMPONENTS
PINS 7 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 10000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 12000 ) E ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4000 ) E ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 6000 ) E ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 8000 ) E ;
    - q0 + NET q0 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 40000 8000 ) W ;
    - q1 + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 40000 10000 ) W ;
END PINS
END DESIGN
