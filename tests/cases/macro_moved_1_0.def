# Receive bank 9 moved 0.216 um west of its release 1.0 place. Its channel
# stays wider than the minimum, so only the footprint item of the floorplan
# check must fail when this is laid over a placed database.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanner_d2d ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
- u_banks.u_bank_9.u_macro fakeregfile_128x64 + FIXED ( 191214 79920 ) N ;
END COMPONENTS
END DESIGN
