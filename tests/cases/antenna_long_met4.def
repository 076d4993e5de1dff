VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 1000000 ) ;
COMPONENTS 2 ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20000 520000 ) N ;
    - u_driver sky130_fd_sc_hd__buf_2 + PLACED ( 120060 10880 ) N ;
END COMPONENTS
NETS 1 ;
    - data0 ( u_macro din0[0] ) ( u_driver X )
      + ROUTED met4 ( 126950 520530 ) ( * 20000 ) ;
END NETS
END DESIGN
