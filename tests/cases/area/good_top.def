VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_unit.count\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_unit.count\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 25920 0 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 27840 0 ) N ;
    - _000002_ sg13g2_inv_1 + PLACED ( 0 3780 ) FS ;
    - u_unit.count\[0\]$_DFF_P__1 sg13g2_tiehi + PLACED ( 1440 3780 ) FS ;
    - u_block test_block + FIXED ( 20000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_unit.count\[0\]$_DFF_P_ CLK ) ( u_unit.count\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( _000001_ A ) ( u_block data ) + USE SIGNAL ;
    - u_unit.count\[0\] ( u_unit.count\[0\]$_DFF_P_ Q ) ( _000001_ B ) ( u_unit.count\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000003_ ( _000001_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( u_unit.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_unit.count\[1\] ( u_unit.count\[1\]$_DFF_P_ Q ) ( _000002_ A ) + USE SIGNAL ;
    - done ( PIN done ) ( _000002_ Y ) + USE SIGNAL ;
    - net2 ( u_unit.count\[0\]$_DFF_P__1 L_HI ) ( u_unit.count\[0\]$_DFF_P_ RESET_B ) ( u_unit.count\[1\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
