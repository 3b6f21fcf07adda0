# Sparse floorplan for the utilization check
#
# The core is 5.4 x 2.7 um (14.58 um2). Four DFFHQNx1 count at the area of SDFHx1 (1.458 um2),
# two INVx1 take 0.087 um2, six taps 0.175 um2, and the three signal ports get a planned
# BUFx2 each (0.219 um2), so utilization is 13.30%, far below the target of 46%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6400 3700 ) ;
ROW ROW_0 asap7sc7p5t 500 500 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 500 770 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 500 1040 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 500 1310 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 500 1580 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 500 1850 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 500 2120 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 500 2390 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 500 2660 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 500 2930 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- flop_0 DFFHQNx1_ASAP7_75t_R ;
- flop_1 DFFHQNx1_ASAP7_75t_R ;
- flop_2 DFFHQNx1_ASAP7_75t_R ;
- flop_3 DFFHQNx1_ASAP7_75t_R ;
- inverter_0 INVx1_ASAP7_75t_R ;
- inverter_1 INVx1_ASAP7_75t_R ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 500 500 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 500 1040 ) N ;
- tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 500 1580 ) N ;
- tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 500 2120 ) N ;
- tap_4 TAPCELL_ASAP7_75t_R + FIXED ( 500 2660 ) N ;
- tap_5 TAPCELL_ASAP7_75t_R + FIXED ( 5792 500 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ;
- data_in ( PIN data_in ) ( flop_0 D ) ;
- enable ( PIN enable ) ( inverter_0 A ) ;
- data_out ( PIN data_out ) ( inverter_1 Y ) ;
- stage_0 ( flop_0 QN ) ( flop_1 D ) ;
- stage_1 ( flop_1 QN ) ( flop_2 D ) ;
- stage_2 ( flop_2 QN ) ( flop_3 D ) ;
- stage_3 ( flop_3 QN ) ( inverter_1 A ) ;
END NETS
END DESIGN
