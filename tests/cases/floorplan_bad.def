# ----------------------------------------------------------------------------
# floorplan_bad.def
# Deliberately bad floorplan for the floorplan check
# ----------------------------------------------------------------------------

# The faults are a macro turned R270 and out of its region, a row of 10 um,
# a flop inside a macro's keep-out, bm_data[0] on the west edge, reg_ack on
# M7 over a reserved track, a supply strap on a reserved track, and a scan
# chain that ends on no scan_out. Its one flop is SLVT, over the share.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasilla_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102160 152170 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 149740 FS DO 1852 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - u_llr_store.g_llr_ram\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 10000 10000 ) N ;
    - u_decoder.g_post_bank\[0\].g_post_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 70000 20000 ) E ;
    - u_output.valid_q SDFHx1_ASAP7_75t_SL + PLACED ( 9800 12000 ) N ;
END COMPONENTS

PINS 3 ;
    - bm_data[0] + NET bm_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 0 60012 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 50064 152050 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 40044 120 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 2256 2160 ) ( 2256 150010 ) ;
END SPECIALNETS

NETS 3 ;
    - bm_data[0] ( PIN bm_data[0] ) ;
    - reg_ack ( PIN reg_ack ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_output.valid_q SI ) ;
END NETS

END DESIGN
