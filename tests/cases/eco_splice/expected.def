VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 ) Via2_YX
      NEW Metal3 ( 1000 3000 ) ( 5000 * ) ;
    - grown ( u3 Y ) ( u4 A ) ( spare_00_mux2_a S ) + USE SIGNAL
      + ROUTED Metal2 ( 7000 2000 ) ( * 4000 )
      NEW Metal2 ( 7000 4000 ) ( 9000 * ) Via2_YX
      NEW Metal3 ( 9000 4000 ) ( * 6000 ) ;
    - eco_new ( spare_00_mux2_a X ) ( u5 B ) + USE SIGNAL
      + ROUTED Metal2 ( 9000 6000 ) ( 12000 * ) ;
END NETS
END DESIGN
