VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trb_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 157140 83160 ) ;
COMPONENTS 2 ;
    - u_pilot_buffer_0.u_bank_0.u_sram fakeram7_128x64 + PLACED ( 18560 61560 ) FS ;
    - u_pilot_buffer_1.u_bank fakeram_256x64 + PLACED ( 97140 61560 ) N ;
END COMPONENTS
END DESIGN
