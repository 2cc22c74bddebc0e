VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
- g_column\[5\].u_region/u_hit_gate/u_icg ICGx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- clkbuf_leaf_7_g_column\[5\].u_region.hit_clk BUFx24_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
- clock_pad_12 BUFx2_ASAP7_75t_R + PLACED ( 10800 4320 ) N ;
END COMPONENTS
END DESIGN
