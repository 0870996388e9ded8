# ==============================================================================
# clock_leaf_slew.def  Clock leaf buffer on a long wire, one setup path
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_leaf_slew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- launch_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- path_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- path_1 BUFx2_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
- path_2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- path_3 BUFx2_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
- clock_leaf BUFx6f_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
- capture_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- capture_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
- capture_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
- capture_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5400 2652 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 2700 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( launch_reg CLK ) ( clock_leaf A ) + USE CLOCK ;
- leaf_clk ( clock_leaf Y ) ( capture_reg_0 CLK ) ( capture_reg_1 CLK ) ( capture_reg_2 CLK )
  ( capture_reg_3 CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( launch_reg D ) + USE SIGNAL ;
- path_in ( launch_reg QN ) ( path_0 A ) + USE SIGNAL ;
- path_0_out ( path_0 Y ) ( path_1 A ) + USE SIGNAL ;
- path_1_out ( path_1 Y ) ( path_2 A ) + USE SIGNAL ;
- path_2_out ( path_2 Y ) ( path_3 A ) + USE SIGNAL ;
- path_3_out ( path_3 Y ) ( capture_reg_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
