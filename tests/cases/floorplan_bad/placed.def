VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handloom ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;

ROW row_0 asap7sc7p5t 2160 4320 N DO 400 BY 1 STEP 54 0 ;

COMPONENTS 1 ;
- u_bank_0.u_ram fakeram_256x128 + FIXED ( 20000 5000 ) N ;
END COMPONENTS

PINS 2 ;
- ingress_tvalid + NET ingress_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 50000 ) N ;
- egress_tvalid + NET egress_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
END PINS

NETS 2 ;
- ingress_tvalid ( PIN ingress_tvalid ) ;
- egress_tvalid ( PIN egress_tvalid ) ;
END NETS

END DESIGN
