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
END DESIGN
