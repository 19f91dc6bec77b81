VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
