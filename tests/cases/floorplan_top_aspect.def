# the die is 380 um tall, an aspect of 1.216; expect: FAIL die_aspect
# run: top
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 462072 380000 ) ;

ROW row_0 asap7sc7p5t 270 270 N DO 8546 BY 1 STEP 54 0 ;
ROW row_740 asap7sc7p5t 270 200070 N DO 8546 BY 1 STEP 54 0 ;
ROW row_800 asap7sc7p5t 270 216270 N DO 8546 BY 1 STEP 54 0 ;
ROW row_1000 asap7sc7p5t 270 270270 N DO 8546 BY 1 STEP 54 0 ;
ROW row_1366 asap7sc7p5t 270 369120 N DO 8546 BY 1 STEP 54 0 ;

TRACKS Y 12 DO 7701 STEP 48 LAYER M4 ;

COMPONENTS 26 ;
- u_part0 ire_part + FIXED ( 12000 249504 ) N ;
- u_part1 ire_part + FIXED ( 162024 249504 ) N ;
- u_part2 ire_part + FIXED ( 312048 249504 ) FN ;
- u_part3 ire_part + FIXED ( 12000 129072 ) N ;
- u_part4 ire_part + FIXED ( 312048 129072 ) FN ;
- u_part5 ire_part + FIXED ( 12000 8676 ) FS ;
- u_part6 ire_part + FIXED ( 162024 8676 ) FS ;
- u_part7 ire_part + FIXED ( 312048 8676 ) S ;
- u_port_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2106 200070 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1026 270 ) N ;
- tap_740_west TAPCELL_ASAP7_75t_R + FIXED ( 1026 200070 ) N ;
- tap_740_centre TAPCELL_ASAP7_75t_R + FIXED ( 230040 200070 ) N ;
- tap_740_east TAPCELL_ASAP7_75t_R + FIXED ( 455058 200070 ) N ;
- tap_800_west TAPCELL_ASAP7_75t_R + FIXED ( 1026 216270 ) N ;
- tap_800_centre_west TAPCELL_ASAP7_75t_R + FIXED ( 155034 216270 ) N ;
- tap_800_centre_east TAPCELL_ASAP7_75t_R + FIXED ( 230040 216270 ) N ;
- tap_800_east TAPCELL_ASAP7_75t_R + FIXED ( 455058 216270 ) N ;
- tap_1000_west TAPCELL_ASAP7_75t_R + FIXED ( 1026 270270 ) N ;
- tap_1000_channel_west TAPCELL_ASAP7_75t_R + FIXED ( 155034 270270 ) N ;
- tap_1000_channel_east TAPCELL_ASAP7_75t_R + FIXED ( 305046 270270 ) N ;
- tap_1000_east TAPCELL_ASAP7_75t_R + FIXED ( 455058 270270 ) N ;
- tap_1366 TAPCELL_ASAP7_75t_R + FIXED ( 1026 369120 ) N ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 0 184812 ) N ;
- s_axis_in_tdata[0] + NET s_axis_in_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 0 185052 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 0 185292 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 0 185532 ) N ;
- m_axis_out_tdata[0] + NET m_axis_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 462072 184812 ) N ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 462072 185052 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 462072 185292 ) N ;
END PINS

BLOCKAGES 10 ;
- PLACEMENT RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M1 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M2 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M3 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M4 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M5 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M6 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M7 RECT ( 167778 204615 ) ( 201852 238995 ) ;
- LAYER M6 RECT ( 169829 236796 ) ( 173829 369660 ) ;
- LAYER M7 RECT ( 169829 236796 ) ( 173829 369660 ) ;
END BLOCKAGES

END DESIGN
