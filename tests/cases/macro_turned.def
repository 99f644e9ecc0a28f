VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barwing_cow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 281880 187920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5136 BY 1 STEP 54 0 ;
ROW ROW_TOP asap7sc7p5t 2160 185490 FS DO 5136 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_bitmap.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 38880 2160 ) S ;
    - u_bitmap.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 67824 2160 ) N ;
    - u_bitmap.g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 84672 2160 ) FN ;
    - u_bitmap.g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 113616 2160 ) N ;
    - u_bitmap.g_bank\[4\].u_bank.u_macro fakeram_256x128 + FIXED ( 38880 101520 ) FN ;
    - u_bitmap.g_bank\[5\].u_bank.u_macro fakeram_256x128 + FIXED ( 67824 101520 ) N ;
    - u_bitmap.g_bank\[6\].u_bank.u_macro fakeram_256x128 + FIXED ( 84672 101520 ) FN ;
    - u_bitmap.g_bank\[7\].u_bank.u_macro fakeram_256x128 + FIXED ( 113616 101520 ) N ;
    - u_copy_engine.u_staging.gen_bank\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 192240 2160 ) FN ;
    - u_copy_engine.u_staging.gen_bank\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 235872 2160 ) N ;
    - u_copy_engine.u_staging.gen_bank\[2\].u_sram.u_macro fakeram7_64x256 + FIXED ( 192240 138240 ) FN ;
    - u_copy_engine.u_staging.gen_bank\[3\].u_sram.u_macro fakeram7_64x256 + FIXED ( 235872 138240 ) N ;
    - u_free_list.g_bank\[0\].u_bank.u_macro fakeram7_256x32 + FIXED ( 136944 142560 ) FN ;
    - u_free_list.g_bank\[1\].u_bank.u_macro fakeram7_256x32 + FIXED ( 155520 142560 ) N ;
    - u_lookup.u_table.u_macro fakeram_256x64 + FIXED ( 9936 71280 ) FN ;
    - u_remap_log.u_memory.u_macro fakeram7_128x64 + FIXED ( 174096 164160 ) N ;
END COMPONENTS
END DESIGN
