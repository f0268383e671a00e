# two of three logic cells are SLVT; the fill and tap cells must not dilute the share, so scripts/vt_share.py must fail
VERSION 5.8 ;
DESIGN vt_share_diluted ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 10 ;
- u_inv0 INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_inv1 INVx2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
- u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 432 0 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 702 0 ) N ;
- fill2 DECAPx10_ASAP7_75t_R + PLACED ( 756 0 ) N ;
- fill3 DECAPx10_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
- fill4 DECAPx10_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
- fill5 DECAPx10_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2916 0 ) N ;
END COMPONENTS
END DESIGN
