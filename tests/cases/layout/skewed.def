VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 11560 ) ;

ROW ROW_0 CoreSite 5000 3880 N DO 125 BY 1 STEP 480 0 ;

COMPONENTS 8 ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 5000 3880 ) N ;
    - delay1 sg13g2_dlygate4sd3_1 + PLACED ( 17960 3880 ) N ;
    - delay2 sg13g2_dlygate4sd3_1 + PLACED ( 22280 3880 ) N ;
    - delay3 sg13g2_dlygate4sd3_1 + PLACED ( 26600 3880 ) N ;
    - gate sg13g2_buf_1 + PLACED ( 30920 3880 ) N ;
    - late sg13g2_dfrbpq_1 + PLACED ( 32840 3880 ) N ;
    - divided sg13g2_dfrbpq_1 + PLACED ( 45800 3880 ) N ;
    - tie sg13g2_tiehi + PLACED ( 58760 3880 ) N ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 5770 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 7870 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 69900 5770 ) N ;
END PINS

NETS 10 ;
    - clk ( PIN clk ) ( launch CLK ) ( delay1 A ) + USE CLOCK ;
    - chain1 ( delay1 X ) ( delay2 A ) + USE CLOCK ;
    - chain2 ( delay2 X ) ( delay3 A ) + USE CLOCK ;
    - chain3 ( delay3 X ) ( late CLK ) ( gate A ) + USE CLOCK ;
    - divided_clock ( gate X ) ( divided CLK ) + USE CLOCK ;
    - d ( PIN d ) ( launch D ) + USE SIGNAL ;
    - launched ( launch Q ) ( divided D ) + USE SIGNAL ;
    - returned ( divided Q ) ( late D ) + USE SIGNAL ;
    - q ( PIN q ) ( late Q ) + USE SIGNAL ;
    - reset_off ( tie L_HI ) ( launch RESET_B ) ( late RESET_B ) ( divided RESET_B ) + USE SIGNAL ;
END NETS

END DESIGN
