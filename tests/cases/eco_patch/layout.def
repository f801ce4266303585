VERSION 5.8 ;
DESIGN bru ;
COMPONENTS 5 ;
    - u_tie sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - u_and sg13g2_and2_1 + PLACED ( 1000 0 ) N ;
    - u_or sg13g2_or2_1 + PLACED ( 2000 0 ) N ;
    - q0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 3000 0 ) N ;
    - q1$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
