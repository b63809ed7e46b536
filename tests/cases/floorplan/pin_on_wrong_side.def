VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfw_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 1 ;
    - u_seg/u_ram fakeram7_256x32 + PLACED ( 1000 4000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 25000 ) N ;
    - ha_valid + NET ha_valid + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 0 30000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
