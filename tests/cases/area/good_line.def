VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drx_line ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_tick.pending$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 12960 0 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 14880 0 ) N ;
END COMPONENTS
PINS 2 ;
    - strobe + NET strobe + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - strobe ( PIN strobe ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( _000001_ A ) + USE SIGNAL ;
    - _000002_ ( _000001_ Y ) ( u_tick.pending$_DFF_P_ D ) + USE SIGNAL ;
    - u_tick.pending ( u_tick.pending$_DFF_P_ Q ) ( _000001_ B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_tick.pending$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
