VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40500 90720 ) ;
ROW ROW_0 asap7sc7p5t 1080 86940 N DO 710 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 87210 FS DO 710 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 87480 N DO 710 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 87750 FS DO 710 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 88020 N DO 710 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 88290 FS DO 710 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 88560 N DO 710 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 88830 FS DO 710 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 89100 N DO 710 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 89370 FS DO 710 BY 1 STEP 54 0 ;
COMPONENTS 92 ;
    - ram_west fakeram_256x128 + FIXED ( 1080 2160 ) FN ;
    - ram_east fakeram_256x128 + FIXED ( 19960 2160 ) N ;
    - cell_1 SDFHx4_ASAP7_75t_L ;
    - cell_2 SDFHx4_ASAP7_75t_L ;
    - cell_3 SDFHx4_ASAP7_75t_L ;
    - cell_4 SDFHx4_ASAP7_75t_L ;
    - cell_5 SDFHx4_ASAP7_75t_L ;
    - cell_6 SDFHx4_ASAP7_75t_L ;
    - cell_7 SDFHx4_ASAP7_75t_L ;
    - cell_8 SDFHx4_ASAP7_75t_L ;
    - cell_9 SDFHx4_ASAP7_75t_L ;
    - cell_10 SDFHx4_ASAP7_75t_L ;
    - cell_11 SDFHx4_ASAP7_75t_L ;
    - cell_12 SDFHx4_ASAP7_75t_L ;
    - cell_13 SDFHx4_ASAP7_75t_L ;
    - cell_14 SDFHx4_ASAP7_75t_L ;
    - cell_15 SDFHx4_ASAP7_75t_L ;
    - cell_16 SDFHx4_ASAP7_75t_L ;
    - cell_17 SDFHx4_ASAP7_75t_L ;
    - cell_18 SDFHx4_ASAP7_75t_L ;
    - cell_19 SDFHx4_ASAP7_75t_L ;
    - cell_20 SDFHx4_ASAP7_75t_L ;
    - cell_21 SDFHx4_ASAP7_75t_L ;
    - cell_22 SDFHx4_ASAP7_75t_L ;
    - cell_23 SDFHx4_ASAP7_75t_L ;
    - cell_24 SDFHx4_ASAP7_75t_L ;
    - cell_25 SDFHx4_ASAP7_75t_L ;
    - cell_26 SDFHx4_ASAP7_75t_L ;
    - cell_27 SDFHx4_ASAP7_75t_L ;
    - cell_28 SDFHx4_ASAP7_75t_L ;
    - cell_29 SDFHx4_ASAP7_75t_L ;
    - cell_30 SDFHx4_ASAP7_75t_L ;
    - cell_31 SDFHx4_ASAP7_75t_L ;
    - cell_32 SDFHx4_ASAP7_75t_L ;
    - cell_33 SDFHx4_ASAP7_75t_L ;
    - cell_34 SDFHx4_ASAP7_75t_L ;
    - cell_35 SDFHx4_ASAP7_75t_L ;
    - cell_36 SDFHx4_ASAP7_75t_L ;
    - cell_37 SDFHx4_ASAP7_75t_L ;
    - cell_38 SDFHx4_ASAP7_75t_L ;
    - cell_39 SDFHx4_ASAP7_75t_L ;
    - cell_40 SDFHx4_ASAP7_75t_L ;
    - cell_41 SDFHx4_ASAP7_75t_L ;
    - cell_42 SDFHx4_ASAP7_75t_L ;
    - cell_43 SDFHx4_ASAP7_75t_L ;
    - cell_44 SDFHx4_ASAP7_75t_L ;
    - cell_45 SDFHx4_ASAP7_75t_L ;
    - cell_46 SDFHx4_ASAP7_75t_L ;
    - cell_47 SDFHx4_ASAP7_75t_L ;
    - cell_48 SDFHx4_ASAP7_75t_L ;
    - cell_49 SDFHx4_ASAP7_75t_L ;
    - cell_50 SDFHx4_ASAP7_75t_L ;
    - cell_51 SDFHx4_ASAP7_75t_L ;
    - cell_52 SDFHx4_ASAP7_75t_L ;
    - cell_53 SDFHx4_ASAP7_75t_L ;
    - cell_54 SDFHx4_ASAP7_75t_L ;
    - cell_55 SDFHx4_ASAP7_75t_L ;
    - cell_56 SDFHx4_ASAP7_75t_L ;
    - cell_57 SDFHx4_ASAP7_75t_L ;
    - cell_58 SDFHx4_ASAP7_75t_L ;
    - cell_59 SDFHx4_ASAP7_75t_L ;
    - cell_60 SDFHx4_ASAP7_75t_L ;
    - cell_61 SDFHx4_ASAP7_75t_L ;
    - cell_62 SDFHx4_ASAP7_75t_L ;
    - cell_63 SDFHx4_ASAP7_75t_L ;
    - cell_64 SDFHx4_ASAP7_75t_L ;
    - cell_65 SDFHx4_ASAP7_75t_L ;
    - cell_66 SDFHx4_ASAP7_75t_L ;
    - cell_67 SDFHx4_ASAP7_75t_L ;
    - cell_68 SDFHx4_ASAP7_75t_L ;
    - cell_69 SDFHx4_ASAP7_75t_L ;
    - cell_70 SDFHx4_ASAP7_75t_L ;
    - cell_71 SDFHx4_ASAP7_75t_L ;
    - cell_72 SDFHx4_ASAP7_75t_L ;
    - cell_73 SDFHx4_ASAP7_75t_L ;
    - cell_74 SDFHx4_ASAP7_75t_L ;
    - cell_75 SDFHx4_ASAP7_75t_L ;
    - cell_76 SDFHx4_ASAP7_75t_L ;
    - cell_77 SDFHx4_ASAP7_75t_L ;
    - cell_78 SDFHx4_ASAP7_75t_L ;
    - cell_79 SDFHx4_ASAP7_75t_L ;
    - cell_80 SDFHx4_ASAP7_75t_L ;
    - cell_81 SDFHx4_ASAP7_75t_L ;
    - cell_82 SDFHx4_ASAP7_75t_L ;
    - cell_83 SDFHx4_ASAP7_75t_L ;
    - cell_84 SDFHx4_ASAP7_75t_L ;
    - cell_85 SDFHx4_ASAP7_75t_L ;
    - cell_86 SDFHx4_ASAP7_75t_L ;
    - cell_87 SDFHx4_ASAP7_75t_L ;
    - cell_88 SDFHx4_ASAP7_75t_L ;
    - cell_89 SDFHx4_ASAP7_75t_L ;
    - cell_90 SDFHx4_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
