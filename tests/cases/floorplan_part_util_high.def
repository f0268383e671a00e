# one stand-in cell more gives 55.0 %, above the half point allowed over 53 %; expect: FAIL utilization
# run: part --stage final --require-scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138024 111780 ) ;

ROW row_0 asap7sc7p5t 540 540 N DO 2536 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 2536 BY 1 STEP 54 0 ;
ROW row_110 asap7sc7p5t 540 30240 N DO 2536 BY 1 STEP 54 0 ;
ROW row_409 asap7sc7p5t 540 110970 FS DO 2536 BY 1 STEP 54 0 ;

COMPONENTS 49 ;
- u_bank0 fakeram_256x64 + FIXED ( 540 13770 ) FN ;
- u_bank1 fakeram_256x64 + FIXED ( 37260 13770 ) N ;
- u_bank2 fakeram_256x64 + FIXED ( 540 55890 ) FN ;
- u_bank3 fakeram_256x64 + FIXED ( 37260 55890 ) N ;
- u_expansion_weights fakeram7_128x64 + FIXED ( 77976 89640 ) N ;
- u_projection_weights fakeram7_128x64 + FIXED ( 120744 89640 ) N ;
- u_taps fakeram_32x46 + FIXED ( 73980 540 ) N ;
- u_biases fakeram_32x46 + FIXED ( 73980 11880 ) N ;
- tap_0_west TAPCELL_ASAP7_75t_R + FIXED ( 1080 540 ) N ;
- tap_0_east TAPCELL_ASAP7_75t_R + FIXED ( 100008 540 ) N ;
- tap_1_west TAPCELL_ASAP7_75t_R + FIXED ( 1080 810 ) FS ;
- tap_1_east TAPCELL_ASAP7_75t_R + FIXED ( 100008 810 ) FS ;
- tap_110_spine TAPCELL_ASAP7_75t_R + FIXED ( 20034 30240 ) N ;
- tap_110_east TAPCELL_ASAP7_75t_R + FIXED ( 54000 30240 ) N ;
- tap_409_west TAPCELL_ASAP7_75t_R + FIXED ( 1080 110970 ) FS ;
- tap_409_east TAPCELL_ASAP7_75t_R + FIXED ( 100008 110970 ) FS ;
- bulk_0 floorplan_bulk + PLACED ( 55080 23760 ) N ;
- bulk_1 floorplan_bulk + PLACED ( 83160 23760 ) N ;
- bulk_2 floorplan_bulk + PLACED ( 110160 23760 ) N ;
- bulk_3 floorplan_bulk + PLACED ( 55080 34560 ) N ;
- bulk_4 floorplan_bulk + PLACED ( 83160 34560 ) N ;
- bulk_5 floorplan_bulk + PLACED ( 110160 34560 ) N ;
- bulk_6 floorplan_bulk + PLACED ( 55080 45360 ) N ;
- bulk_7 floorplan_bulk + PLACED ( 83160 45360 ) N ;
- bulk_8 floorplan_bulk + PLACED ( 110160 45360 ) N ;
- bulk_9 floorplan_bulk + PLACED ( 55080 56160 ) N ;
- bulk_10 floorplan_bulk + PLACED ( 83160 56160 ) N ;
- bulk_11 floorplan_bulk + PLACED ( 110160 56160 ) N ;
- bulk_12 floorplan_bulk + PLACED ( 55080 66960 ) N ;
- bulk_13 floorplan_bulk + PLACED ( 83160 66960 ) N ;
- bulk_14 floorplan_bulk + PLACED ( 110160 66960 ) N ;
- bulk_15 floorplan_bulk + PLACED ( 55080 77760 ) N ;
- scan_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
- scan_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3672 810 ) FS ;
- scan_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5184 810 ) FS ;
- scan_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 6696 810 ) FS ;
- scan_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 8208 810 ) FS ;
- scan_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 810 ) FS ;
- scan_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 11232 810 ) FS ;
- scan_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 12744 810 ) FS ;
- scan_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 14256 810 ) FS ;
- scan_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 15768 810 ) FS ;
- scan_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 17280 810 ) FS ;
- scan_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 18792 810 ) FS ;
- scan_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 20304 810 ) FS ;
- scan_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 21816 810 ) FS ;
- scan_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 23328 810 ) FS ;
- scan_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 24840 810 ) FS ;
END COMPONENTS

PINS 21 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 10012 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 10252 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 10492 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 11212 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 11452 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 11692 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 11932 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 12172 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 12412 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 12652 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 12892 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 13132 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 13372 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 13612 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 13852 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 14092 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 14332 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 14572 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -72 -12 ) ( 0 12 ) + PLACED ( 138024 14812 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M5 ( -60 -55350 ) ( 60 55350 ) + FIXED ( 30300 55890 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M5 ( -60 -55350 ) ( 60 55350 ) + FIXED ( 30492 55890 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS

NETS 27 ;
- clk ( PIN clk ) ;
- scan_en ( PIN scan_en ) ;
- test_mode ( PIN test_mode ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_0_0 SI ) ;
- chain_0 ( scan_0_0 QN ) ( scan_0_1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_0_1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( scan_1_0 SI ) ;
- chain_1 ( scan_1_0 QN ) ( scan_1_1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( scan_1_1 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( scan_2_0 SI ) ;
- chain_2 ( scan_2_0 QN ) ( scan_2_1 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( scan_2_1 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( scan_3_0 SI ) ;
- chain_3 ( scan_3_0 QN ) ( scan_3_1 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( scan_3_1 QN ) ;
- scan_in[4] ( PIN scan_in[4] ) ( scan_4_0 SI ) ;
- chain_4 ( scan_4_0 QN ) ( scan_4_1 SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ( scan_4_1 QN ) ;
- scan_in[5] ( PIN scan_in[5] ) ( scan_5_0 SI ) ;
- chain_5 ( scan_5_0 QN ) ( scan_5_1 SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ( scan_5_1 QN ) ;
- scan_in[6] ( PIN scan_in[6] ) ( scan_6_0 SI ) ;
- chain_6 ( scan_6_0 QN ) ( scan_6_1 SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ( scan_6_1 QN ) ;
- scan_in[7] ( PIN scan_in[7] ) ( scan_7_0 SI ) ;
- chain_7 ( scan_7_0 QN ) ( scan_7_1 SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ( scan_7_1 QN ) ;
END NETS

END DESIGN
