VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunks_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES

COMPONENTS 3 ;
    - clock_root sg13g2_buf_8 + PLACED ( 2000 20000 ) N ;
    - leaf sg13g2_buf_8 + PLACED ( 30000 20000 ) N ;
    - sram RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 20000 30000 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 3 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED Metal2 ( 0 20500 ) ( 2500 * ) ;
    - clock_trunk_net ( clock_root X ) ( leaf A ) + USE CLOCK
      + ROUTED Metal1 ( 3000 20600 ) Via1_XY
      NEW Metal2 ( 3000 20600 ) ( * 21200 ) Via2_YX
      NEW Metal3 ( 3000 21200 ) ( 3600 * ) Via3_XY
      NEW Metal4 ( 3600 21200 ) ( * 24560 ) Via4_YX
      NEW Metal5 ( 3600 24560 ) ( 30600 * ) Via4_YX
      NEW Metal4 ( 30600 24560 ) ( * 21200 ) Via3_XY
      NEW Metal3 ( 30600 21200 ) ( 30000 * ) Via2_YX
      NEW Metal2 ( 30000 21200 ) ( * 20600 ) Via1_XY
      + NONDEFAULTRULE clock_trunk ;
    - clock_sram_net ( leaf X ) ( sram B_CLK ) ( sram B_BIST_CLK ) ( sram A_BIST_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 36725 30130 ) ( * 28700 ) Via2_YX
      NEW Metal3 ( 36725 28700 ) ( 37325 * ) Via3_XY
      NEW Metal4 ( 37325 28700 ) ( * 26180 ) Via4_YX
      NEW Metal5 ( 37325 26180 ) ( 31200 * ) Via4_YX
      NEW Metal4 ( 31200 26180 ) ( * 22400 ) Via3_XY
      NEW Metal3 ( 31200 22400 ) ( 30600 * ) Via2_YX
      NEW Metal2 ( 30600 22400 ) ( * 21800 ) Via1_XY
      NEW Metal2 ( 38255 30130 ) ( * 28700 ) Via2_YX
      NEW Metal3 ( 38255 28700 ) ( 37325 * )
      NEW Metal2 ( 64575 30130 ) ( * 28700 ) Via2_YX
      NEW Metal3 ( 64575 28700 ) ( 63975 * ) Via3_XY
      NEW Metal4 ( 63975 28700 ) ( * 26180 ) Via4_YX
      NEW Metal5 ( 63975 26180 ) ( 37325 * )
      + NONDEFAULTRULE clock_trunk ;
END NETS

END DESIGN
