VERSION 5.8 ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 5 ;
    - near_register sg13g2_sdfrbpq_1 + PLACED ( 20160 22680 ) N ;
    - far_register sg13g2_sdfrbpq_1 + PLACED ( 400320 22680 ) FS ;
    - spare_c000_nand2 sg13g2_nand2_1 + PLACED ( 60000 26460 ) FS ;
    - spare_c000_tie0 sg13g2_tielo + PLACED ( 62400 26460 ) FS ;
    - spare_c001_nand2 sg13g2_nand2_1 + PLACED ( 120000 22680 ) N ;
END COMPONENTS
END DESIGN
