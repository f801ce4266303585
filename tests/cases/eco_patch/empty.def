VERSION 5.8 ;
DESIGN bru ;
END DESIGN
