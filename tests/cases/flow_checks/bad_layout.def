# Deliberately broken layout: the layout checks must reject it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itasca_seq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164320 154320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 2960 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 151890 FS DO 2960 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_buffer fakeram_256x64 + FIXED ( 100000 5000 ) FS ;
    - u_buffer_1 fakeram_256x64 + FIXED ( 100000 47000 ) N ;
    - u_buffer_2 fakeram_256x64 + FIXED ( 100000 89000 ) N ;
    - u_window fakeram_256x128 + FIXED ( 4000 2160 ) N ;
    - u_logic_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) FS ;
    - u_logic_1 INVx1_ASAP7_75t_SL + PLACED ( 2376 2160 ) FS ;
    - u_logic_2 INVx1_ASAP7_75t_SL + PLACED ( 2592 2160 ) FS ;
    - u_logic_3 INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 3024 2430 ) N ;
END COMPONENTS
PINS 3 ;
    - feed0_valid + NET feed0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 0 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
