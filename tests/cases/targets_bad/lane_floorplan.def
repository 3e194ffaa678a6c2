VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19818 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 N DO 367 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 FS DO 367 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 N DO 367 BY 1 STEP 54 0 ;
COMPONENTS 411 ;
    - flop_0_0 SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - flop_0_2 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - flop_0_3 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 0 ) N ;
    - flop_0_4 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - flop_0_5 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 0 ) N ;
    - flop_0_6 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 0 ) N ;
    - flop_0_7 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 0 ) N ;
    - flop_0_8 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 0 ) N ;
    - flop_0_9 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 0 ) N ;
    - flop_0_10 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 0 ) N ;
    - flop_0_11 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 0 ) N ;
    - flop_0_12 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 0 ) N ;
    - flop_0_13 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 0 ) N ;
    - flop_0_14 SDFHx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - flop_0_15 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 270 ) N ;
    - flop_0_16 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 270 ) N ;
    - flop_0_17 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 270 ) N ;
    - flop_0_18 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 270 ) N ;
    - flop_0_19 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 270 ) N ;
    - flop_0_20 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 270 ) N ;
    - flop_0_21 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 270 ) N ;
    - flop_0_22 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 270 ) N ;
    - flop_0_23 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 270 ) N ;
    - flop_0_24 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 270 ) N ;
    - flop_0_25 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 270 ) N ;
    - flop_0_26 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 270 ) N ;
    - flop_0_27 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 270 ) N ;
    - flop_0_28 SDFHx1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - flop_0_29 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 540 ) N ;
    - flop_0_30 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - flop_0_31 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 540 ) N ;
    - flop_0_32 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - flop_0_33 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 540 ) N ;
    - flop_0_34 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 540 ) N ;
    - flop_0_35 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 540 ) N ;
    - flop_0_36 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 540 ) N ;
    - flop_0_37 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 540 ) N ;
    - flop_0_38 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 540 ) N ;
    - flop_0_39 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 540 ) N ;
    - flop_0_40 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 540 ) N ;
    - flop_0_41 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 540 ) N ;
    - flop_0_42 SDFHx1_ASAP7_75t_SL + PLACED ( 0 810 ) N ;
    - flop_0_43 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 810 ) N ;
    - flop_0_44 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 810 ) N ;
    - flop_0_45 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 810 ) N ;
    - flop_0_46 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 810 ) N ;
    - flop_0_47 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 810 ) N ;
    - flop_0_48 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 810 ) N ;
    - flop_0_49 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 810 ) N ;
    - flop_0_50 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 810 ) N ;
    - flop_0_51 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 810 ) N ;
    - flop_0_52 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 810 ) N ;
    - flop_0_53 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 810 ) N ;
    - flop_0_54 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 810 ) N ;
    - flop_0_55 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 810 ) N ;
    - flop_0_56 SDFHx1_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - flop_0_57 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
    - flop_0_58 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - flop_0_59 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 1080 ) N ;
    - flop_0_60 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - flop_0_61 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 1080 ) N ;
    - flop_0_62 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 1080 ) N ;
    - flop_0_63 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 1080 ) N ;
    - flop_0_64 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - flop_0_65 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 1080 ) N ;
    - flop_0_66 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 1080 ) N ;
    - flop_0_67 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 1080 ) N ;
    - flop_0_68 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 1080 ) N ;
    - flop_0_69 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 1080 ) N ;
    - flop_0_70 SDFHx1_ASAP7_75t_SL + PLACED ( 0 1350 ) N ;
    - flop_0_71 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 1350 ) N ;
    - flop_0_72 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 1350 ) N ;
    - flop_0_73 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 1350 ) N ;
    - flop_0_74 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - flop_0_75 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 1350 ) N ;
    - flop_0_76 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 1350 ) N ;
    - flop_0_77 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 1350 ) N ;
    - flop_0_78 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1350 ) N ;
    - flop_0_79 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 1350 ) N ;
    - flop_0_80 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 1350 ) N ;
    - flop_0_81 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 1350 ) N ;
    - flop_0_82 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 1350 ) N ;
    - flop_0_83 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 1350 ) N ;
    - flop_0_84 SDFHx1_ASAP7_75t_SL + PLACED ( 0 1620 ) N ;
    - flop_0_85 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 1620 ) N ;
    - flop_0_86 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 1620 ) N ;
    - flop_0_87 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 1620 ) N ;
    - flop_0_88 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1620 ) N ;
    - flop_0_89 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 1620 ) N ;
    - flop_0_90 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 1620 ) N ;
    - flop_0_91 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 1620 ) N ;
    - flop_0_92 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1620 ) N ;
    - flop_0_93 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 1620 ) N ;
    - flop_0_94 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 1620 ) N ;
    - flop_0_95 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 1620 ) N ;
    - flop_0_96 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 1620 ) N ;
    - flop_0_97 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 1620 ) N ;
    - flop_0_98 SDFHx1_ASAP7_75t_SL + PLACED ( 0 1890 ) N ;
    - flop_0_99 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 1890 ) N ;
    - flop_0_100 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 1890 ) N ;
    - flop_0_101 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 1890 ) N ;
    - flop_0_102 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1890 ) N ;
    - flop_0_103 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 1890 ) N ;
    - flop_0_104 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 1890 ) N ;
    - flop_0_105 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 1890 ) N ;
    - flop_0_106 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 1890 ) N ;
    - flop_0_107 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 1890 ) N ;
    - flop_0_108 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 1890 ) N ;
    - flop_0_109 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 1890 ) N ;
    - flop_0_110 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 1890 ) N ;
    - flop_0_111 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 1890 ) N ;
    - flop_0_112 SDFHx1_ASAP7_75t_SL + PLACED ( 0 2160 ) N ;
    - flop_0_113 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 2160 ) N ;
    - flop_0_114 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - flop_0_115 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 2160 ) N ;
    - flop_0_116 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - flop_0_117 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 2160 ) N ;
    - flop_0_118 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 2160 ) N ;
    - flop_0_119 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 2160 ) N ;
    - flop_0_120 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2160 ) N ;
    - flop_0_121 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 2160 ) N ;
    - flop_0_122 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - flop_0_123 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 2160 ) N ;
    - flop_0_124 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 2160 ) N ;
    - flop_0_125 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 2160 ) N ;
    - flop_0_126 SDFHx1_ASAP7_75t_SL + PLACED ( 0 2430 ) N ;
    - flop_0_127 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 2430 ) N ;
    - flop_0_128 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 2430 ) N ;
    - flop_0_129 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 2430 ) N ;
    - flop_0_130 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 2430 ) N ;
    - flop_0_131 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 2430 ) N ;
    - flop_0_132 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 2430 ) N ;
    - flop_0_133 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 2430 ) N ;
    - flop_0_134 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2430 ) N ;
    - flop_0_135 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 2430 ) N ;
    - flop_0_136 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 2430 ) N ;
    - flop_0_137 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 2430 ) N ;
    - flop_0_138 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 2430 ) N ;
    - flop_0_139 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 2430 ) N ;
    - flop_0_140 SDFHx1_ASAP7_75t_SL + PLACED ( 0 2700 ) N ;
    - flop_0_141 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 2700 ) N ;
    - flop_0_142 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 2700 ) N ;
    - flop_0_143 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 2700 ) N ;
    - flop_0_144 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 2700 ) N ;
    - flop_0_145 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 2700 ) N ;
    - flop_0_146 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 2700 ) N ;
    - flop_0_147 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 2700 ) N ;
    - flop_0_148 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2700 ) N ;
    - flop_0_149 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 2700 ) N ;
    - flop_0_150 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 2700 ) N ;
    - flop_0_151 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 2700 ) N ;
    - flop_0_152 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 2700 ) N ;
    - flop_0_153 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 2700 ) N ;
    - flop_0_154 SDFHx1_ASAP7_75t_SL + PLACED ( 0 2970 ) N ;
    - flop_0_155 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 2970 ) N ;
    - flop_0_156 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 2970 ) N ;
    - flop_0_157 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 2970 ) N ;
    - flop_0_158 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 2970 ) N ;
    - flop_0_159 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 2970 ) N ;
    - flop_0_160 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 2970 ) N ;
    - flop_0_161 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 2970 ) N ;
    - flop_0_162 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 2970 ) N ;
    - flop_0_163 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 2970 ) N ;
    - flop_0_164 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 2970 ) N ;
    - flop_0_165 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 2970 ) N ;
    - flop_0_166 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 2970 ) N ;
    - flop_0_167 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 2970 ) N ;
    - flop_0_168 SDFHx1_ASAP7_75t_SL + PLACED ( 0 3240 ) N ;
    - flop_0_169 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 3240 ) N ;
    - flop_0_170 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 3240 ) N ;
    - flop_0_171 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 3240 ) N ;
    - flop_0_172 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 3240 ) N ;
    - flop_0_173 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 3240 ) N ;
    - flop_0_174 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 3240 ) N ;
    - flop_0_175 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 3240 ) N ;
    - flop_0_176 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 3240 ) N ;
    - flop_0_177 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 3240 ) N ;
    - flop_0_178 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 3240 ) N ;
    - flop_0_179 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 3240 ) N ;
    - flop_0_180 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 3240 ) N ;
    - flop_0_181 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 3240 ) N ;
    - flop_0_182 SDFHx1_ASAP7_75t_SL + PLACED ( 0 3510 ) N ;
    - flop_0_183 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 3510 ) N ;
    - flop_0_184 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 3510 ) N ;
    - flop_0_185 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 3510 ) N ;
    - flop_0_186 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 3510 ) N ;
    - flop_0_187 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 3510 ) N ;
    - flop_0_188 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 3510 ) N ;
    - flop_0_189 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 3510 ) N ;
    - flop_0_190 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 3510 ) N ;
    - flop_0_191 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 3510 ) N ;
    - flop_0_192 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 3510 ) N ;
    - flop_0_193 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 3510 ) N ;
    - flop_0_194 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 3510 ) N ;
    - flop_0_195 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 3510 ) N ;
    - flop_0_196 SDFHx1_ASAP7_75t_SL + PLACED ( 0 3780 ) N ;
    - flop_0_197 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 3780 ) N ;
    - flop_0_198 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 3780 ) N ;
    - flop_0_199 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 3780 ) N ;
    - flop_0_200 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 3780 ) N ;
    - flop_0_201 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 3780 ) N ;
    - flop_0_202 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 3780 ) N ;
    - flop_0_203 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 3780 ) N ;
    - flop_0_204 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 3780 ) N ;
    - flop_0_205 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 3780 ) N ;
    - flop_0_206 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 3780 ) N ;
    - flop_0_207 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 3780 ) N ;
    - flop_0_208 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 3780 ) N ;
    - flop_0_209 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 3780 ) N ;
    - flop_0_210 SDFHx1_ASAP7_75t_SL + PLACED ( 0 4050 ) N ;
    - flop_0_211 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 4050 ) N ;
    - flop_0_212 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 4050 ) N ;
    - flop_0_213 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 4050 ) N ;
    - flop_0_214 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 4050 ) N ;
    - flop_0_215 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 4050 ) N ;
    - flop_0_216 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 4050 ) N ;
    - flop_0_217 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 4050 ) N ;
    - flop_0_218 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 4050 ) N ;
    - flop_0_219 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 4050 ) N ;
    - flop_0_220 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 4050 ) N ;
    - flop_0_221 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 4050 ) N ;
    - flop_0_222 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 4050 ) N ;
    - flop_0_223 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 4050 ) N ;
    - flop_0_224 SDFHx1_ASAP7_75t_SL + PLACED ( 0 4320 ) N ;
    - flop_0_225 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 4320 ) N ;
    - flop_0_226 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 4320 ) N ;
    - flop_0_227 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 4320 ) N ;
    - flop_0_228 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 4320 ) N ;
    - flop_0_229 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 4320 ) N ;
    - flop_0_230 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 4320 ) N ;
    - flop_0_231 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 4320 ) N ;
    - flop_0_232 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 4320 ) N ;
    - flop_0_233 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 4320 ) N ;
    - flop_0_234 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 4320 ) N ;
    - flop_0_235 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 4320 ) N ;
    - flop_0_236 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 4320 ) N ;
    - flop_0_237 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 4320 ) N ;
    - flop_0_238 SDFHx1_ASAP7_75t_SL + PLACED ( 0 4590 ) N ;
    - flop_0_239 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 4590 ) N ;
    - flop_0_240 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 4590 ) N ;
    - flop_0_241 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 4590 ) N ;
    - flop_0_242 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 4590 ) N ;
    - flop_0_243 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 4590 ) N ;
    - flop_0_244 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 4590 ) N ;
    - flop_0_245 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 4590 ) N ;
    - flop_0_246 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 4590 ) N ;
    - flop_0_247 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 4590 ) N ;
    - flop_0_248 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 4590 ) N ;
    - flop_0_249 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 4590 ) N ;
    - flop_0_250 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 4590 ) N ;
    - flop_0_251 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 4590 ) N ;
    - flop_0_252 SDFHx1_ASAP7_75t_SL + PLACED ( 0 4860 ) N ;
    - flop_0_253 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 4860 ) N ;
    - flop_0_254 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 4860 ) N ;
    - flop_0_255 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 4860 ) N ;
    - flop_0_256 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 4860 ) N ;
    - flop_0_257 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 4860 ) N ;
    - flop_0_258 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 4860 ) N ;
    - flop_0_259 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 4860 ) N ;
    - flop_0_260 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 4860 ) N ;
    - flop_0_261 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 4860 ) N ;
    - flop_0_262 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 4860 ) N ;
    - flop_0_263 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 4860 ) N ;
    - flop_0_264 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 4860 ) N ;
    - flop_0_265 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 4860 ) N ;
    - flop_0_266 SDFHx1_ASAP7_75t_SL + PLACED ( 0 5130 ) N ;
    - flop_0_267 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 5130 ) N ;
    - flop_0_268 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 5130 ) N ;
    - flop_0_269 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 5130 ) N ;
    - flop_0_270 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 5130 ) N ;
    - flop_0_271 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 5130 ) N ;
    - flop_0_272 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 5130 ) N ;
    - flop_0_273 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 5130 ) N ;
    - flop_0_274 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 5130 ) N ;
    - flop_0_275 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 5130 ) N ;
    - flop_0_276 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 5130 ) N ;
    - flop_0_277 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 5130 ) N ;
    - flop_0_278 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 5130 ) N ;
    - flop_0_279 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 5130 ) N ;
    - flop_0_280 SDFHx1_ASAP7_75t_SL + PLACED ( 0 5400 ) N ;
    - flop_0_281 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 5400 ) N ;
    - flop_0_282 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 5400 ) N ;
    - flop_0_283 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 5400 ) N ;
    - flop_0_284 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 5400 ) N ;
    - flop_0_285 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 5400 ) N ;
    - flop_0_286 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 5400 ) N ;
    - flop_0_287 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 5400 ) N ;
    - flop_0_288 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 5400 ) N ;
    - flop_0_289 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 5400 ) N ;
    - flop_0_290 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 5400 ) N ;
    - flop_0_291 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 5400 ) N ;
    - flop_0_292 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 5400 ) N ;
    - flop_0_293 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 5400 ) N ;
    - flop_0_294 SDFHx1_ASAP7_75t_SL + PLACED ( 0 5670 ) N ;
    - flop_0_295 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 5670 ) N ;
    - flop_0_296 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 5670 ) N ;
    - flop_0_297 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 5670 ) N ;
    - flop_0_298 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 5670 ) N ;
    - flop_0_299 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 5670 ) N ;
    - flop_0_300 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 5670 ) N ;
    - flop_0_301 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 5670 ) N ;
    - flop_0_302 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 5670 ) N ;
    - flop_0_303 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 5670 ) N ;
    - flop_0_304 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 5670 ) N ;
    - flop_0_305 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 5670 ) N ;
    - flop_0_306 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 5670 ) N ;
    - flop_0_307 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 5670 ) N ;
    - flop_0_308 SDFHx1_ASAP7_75t_SL + PLACED ( 0 5940 ) N ;
    - flop_0_309 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 5940 ) N ;
    - flop_0_310 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 5940 ) N ;
    - flop_0_311 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 5940 ) N ;
    - flop_0_312 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 5940 ) N ;
    - flop_0_313 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 5940 ) N ;
    - flop_0_314 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 5940 ) N ;
    - flop_0_315 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 5940 ) N ;
    - flop_0_316 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 5940 ) N ;
    - flop_0_317 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 5940 ) N ;
    - flop_0_318 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 5940 ) N ;
    - flop_0_319 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 5940 ) N ;
    - flop_0_320 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 5940 ) N ;
    - flop_0_321 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 5940 ) N ;
    - flop_0_322 SDFHx1_ASAP7_75t_SL + PLACED ( 0 6210 ) N ;
    - flop_0_323 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 6210 ) N ;
    - flop_0_324 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 6210 ) N ;
    - flop_0_325 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 6210 ) N ;
    - flop_0_326 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 6210 ) N ;
    - flop_0_327 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 6210 ) N ;
    - flop_0_328 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 6210 ) N ;
    - flop_0_329 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 6210 ) N ;
    - flop_0_330 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 6210 ) N ;
    - flop_0_331 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 6210 ) N ;
    - flop_0_332 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 6210 ) N ;
    - flop_0_333 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 6210 ) N ;
    - flop_0_334 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 6210 ) N ;
    - flop_0_335 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 6210 ) N ;
    - flop_0_336 SDFHx1_ASAP7_75t_SL + PLACED ( 0 6480 ) N ;
    - flop_0_337 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 6480 ) N ;
    - flop_0_338 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 6480 ) N ;
    - flop_0_339 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 6480 ) N ;
    - flop_0_340 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 6480 ) N ;
    - flop_0_341 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 6480 ) N ;
    - flop_0_342 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 6480 ) N ;
    - flop_0_343 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 6480 ) N ;
    - flop_0_344 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 6480 ) N ;
    - flop_0_345 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 6480 ) N ;
    - flop_0_346 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 6480 ) N ;
    - flop_0_347 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 6480 ) N ;
    - flop_0_348 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 6480 ) N ;
    - flop_0_349 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 6480 ) N ;
    - flop_0_350 SDFHx1_ASAP7_75t_SL + PLACED ( 0 6750 ) N ;
    - flop_0_351 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 6750 ) N ;
    - flop_0_352 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 6750 ) N ;
    - flop_0_353 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 6750 ) N ;
    - flop_0_354 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 6750 ) N ;
    - flop_0_355 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 6750 ) N ;
    - flop_0_356 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 6750 ) N ;
    - flop_0_357 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 6750 ) N ;
    - flop_0_358 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 6750 ) N ;
    - flop_0_359 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 6750 ) N ;
    - flop_0_360 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 6750 ) N ;
    - flop_0_361 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 6750 ) N ;
    - flop_0_362 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 6750 ) N ;
    - flop_0_363 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 6750 ) N ;
    - flop_0_364 SDFHx1_ASAP7_75t_SL + PLACED ( 0 7020 ) N ;
    - flop_0_365 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 7020 ) N ;
    - flop_0_366 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 7020 ) N ;
    - flop_0_367 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 7020 ) N ;
    - flop_0_368 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 7020 ) N ;
    - flop_0_369 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 7020 ) N ;
    - flop_0_370 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 7020 ) N ;
    - flop_0_371 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 7020 ) N ;
    - flop_0_372 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 7020 ) N ;
    - flop_0_373 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 7020 ) N ;
    - flop_0_374 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 7020 ) N ;
    - flop_0_375 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 7020 ) N ;
    - flop_0_376 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 7020 ) N ;
    - flop_0_377 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 7020 ) N ;
    - flop_0_378 SDFHx1_ASAP7_75t_SL + PLACED ( 0 7290 ) N ;
    - flop_0_379 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 7290 ) N ;
    - flop_0_380 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 7290 ) N ;
    - flop_0_381 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 7290 ) N ;
    - flop_0_382 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 7290 ) N ;
    - flop_0_383 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 7290 ) N ;
    - flop_0_384 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 7290 ) N ;
    - flop_0_385 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 7290 ) N ;
    - flop_0_386 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 7290 ) N ;
    - flop_0_387 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 7290 ) N ;
    - flop_0_388 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 7290 ) N ;
    - flop_0_389 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 7290 ) N ;
    - flop_0_390 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 7290 ) N ;
    - flop_0_391 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 7290 ) N ;
    - flop_0_392 SDFHx1_ASAP7_75t_SL + PLACED ( 0 7560 ) N ;
    - flop_0_393 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 7560 ) N ;
    - flop_0_394 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 7560 ) N ;
    - flop_0_395 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 7560 ) N ;
    - flop_0_396 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 7560 ) N ;
    - flop_0_397 SDFHx1_ASAP7_75t_SL + PLACED ( 6750 7560 ) N ;
    - flop_0_398 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 7560 ) N ;
    - flop_0_399 SDFHx1_ASAP7_75t_SL + PLACED ( 9450 7560 ) N ;
    - flop_0_400 SDFHx1_ASAP7_75t_SL + PLACED ( 10800 7560 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_SL + PLACED ( 12150 7560 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 7560 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_SL + PLACED ( 14850 7560 ) N ;
    - flop_1_3 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 7560 ) N ;
    - flop_1_4 SDFHx1_ASAP7_75t_SL + PLACED ( 17550 7560 ) N ;
    - flop_1_5 SDFHx1_ASAP7_75t_SL + PLACED ( 0 7830 ) N ;
    - flop_1_6 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 7830 ) N ;
    - flop_1_7 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 7830 ) N ;
    - flop_1_8 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 7830 ) N ;
    - flop_1_9 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 7830 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 0 ;
END NETS
END DESIGN
