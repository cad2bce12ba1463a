VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tambourin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140640 30240 ) ;
ROW ROW_0 CoreSite 20160 22680 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 N DO 210 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - clkbuf_0_cclk sg13g2_buf_16 + PLACED ( 40320 22680 ) FS ;
    - u_core_domain.u_packer.word\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 60480 26460 ) N ;
    - _000012_ sg13g2_nand2_1 + UNPLACED ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 30160 22460 ) ( 30160 30460 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 80560 22460 ) ( 80560 30460 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 20160 26460 ) ( 120960 26460 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 20160 22680 ) ( 120960 22680 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 20160 30240 ) ( 120960 30240 ) ;
END SPECIALNETS
END DESIGN
