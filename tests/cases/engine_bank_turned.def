VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1446240 1209600 ) ;
ROW ROW_39 CoreSite 10080 158760 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 249480 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 253260 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 257040 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 260820 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 268380 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 272160 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 275940 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 279720 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 283500 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 287280 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 291060 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 294840 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 298620 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 302400 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 306180 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 309960 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 313740 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 317520 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 321300 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 325080 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 328860 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 332640 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 336420 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 340200 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 343980 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 347760 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 351540 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 355320 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 359100 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 10080 362880 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 10080 366660 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 10080 370440 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 10080 374220 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 10080 378000 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 10080 381780 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 10080 385560 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 10080 389340 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 10080 393120 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 10080 396900 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 10080 400680 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 10080 404460 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 10080 408240 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 10080 412020 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 10080 415800 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 10080 419580 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 10080 423360 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 10080 427140 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 10080 430920 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 10080 434700 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 10080 438480 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 10080 442260 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 10080 446040 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 10080 449820 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 10080 453600 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 10080 457380 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 461160 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 10080 464940 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 10080 468720 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 10080 472500 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 10080 476280 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 10080 480060 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 10080 483840 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 10080 487620 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 10080 491400 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 10080 495180 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 10080 498960 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 10080 502740 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 10080 506520 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 10080 510300 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 10080 514080 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 10080 517860 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 10080 521640 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 10080 525420 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 10080 529200 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 10080 532980 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 10080 536760 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 10080 540540 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 10080 544320 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 10080 548100 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 10080 551880 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 10080 555660 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 10080 559440 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 10080 563220 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 10080 567000 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 10080 570780 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 10080 574560 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 10080 578340 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 10080 582120 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 10080 585900 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 10080 589680 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 10080 593460 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 10080 597240 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 10080 601020 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 10080 604800 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 10080 608580 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 10080 612360 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 10080 616140 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 10080 619920 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 10080 623700 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 10080 627480 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 10080 631260 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 10080 635040 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 10080 638820 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 10080 642600 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 10080 646380 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 10080 650160 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 10080 653940 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 10080 657720 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 10080 661500 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 10080 665280 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 10080 669060 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 10080 672840 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 10080 676620 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 10080 680400 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 10080 684180 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 10080 687960 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 10080 691740 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 10080 695520 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 10080 699300 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 10080 703080 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 10080 706860 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 10080 710640 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 10080 714420 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 10080 718200 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 10080 721980 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 10080 725760 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 10080 729540 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 10080 733320 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 10080 737100 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 10080 740880 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 10080 744660 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 10080 748440 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 10080 752220 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 10080 756000 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 10080 759780 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 10080 763560 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 10080 771120 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 10080 774900 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 10080 778680 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 10080 782460 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 10080 786240 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 10080 790020 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 10080 793800 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 10080 797580 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 10080 801360 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 10080 805140 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 10080 808920 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 10080 812700 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 10080 816480 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 10080 820260 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 10080 824040 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 10080 827820 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 10080 831600 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 10080 835380 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 10080 839160 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 10080 842940 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 10080 846720 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 10080 850500 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 10080 854280 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 10080 858060 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 10080 861840 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 10080 865620 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 10080 869400 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 10080 873180 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 10080 876960 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 10080 880740 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 10080 884520 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 10080 888300 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 10080 892080 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 10080 895860 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 10080 899640 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 10080 903420 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 10080 907200 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 10080 910980 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 10080 914760 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 10080 918540 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 10080 922320 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 10080 926100 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 10080 929880 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 10080 933660 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 10080 937440 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 10080 941220 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 10080 945000 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 10080 948780 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 10080 952560 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 10080 956340 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 10080 960120 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 10080 963900 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 10080 967680 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 10080 971460 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 10080 975240 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 10080 979020 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 10080 982800 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 10080 986580 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 10080 990360 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 10080 994140 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 10080 997920 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 10080 1001700 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 10080 1005480 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 10080 1009260 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 10080 1013040 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 10080 1016820 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 10080 1020600 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 10080 1024380 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 10080 1028160 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 10080 1031940 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 10080 1035720 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 10080 1039500 N DO 2971 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 10080 1043280 FS DO 2971 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 10080 1047060 N DO 2971 BY 1 STEP 480 0 ;
TRACKS X 480 DO 3012 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 2879 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 3012 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 2879 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 3012 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 2879 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 3012 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 2879 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 3012 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 2879 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 634 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 530 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 361 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 302 STEP 4000 LAYER TopMetal2 ;
VIAS 9 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via4_5_4420_1800_4_9_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 195 85 50 85  + ROWCOL 4 9  ;
    - via4_5_4420_585_1_11_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 65 195 50 195  + ROWCOL 1 11  ;
    - via4_5_2810_1800_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 85 50 85  + ROWCOL 4 6  ;
    - via5_6_2200_1800_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 690 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 4 ;
    - u_hit_map.g_bank\[0\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1061290 ) N ;
    - u_hit_map.g_bank\[1\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 733330 1061290 ) FS ;
    - u_hit_map.g_bank\[2\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_hit_map.g_bank\[3\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 733330 11340 ) FS ;
END COMPONENTS
PINS 145 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -593680 ) ( 1100 593680 )
        + LAYER TopMetal1 ( -76700 -593680 ) ( -74500 593680 )
        + LAYER TopMetal1 ( -152300 -593680 ) ( -150100 593680 )
        + LAYER TopMetal1 ( -227900 -593680 ) ( -225700 593680 )
        + LAYER TopMetal1 ( -303500 -593680 ) ( -301300 593680 )
        + LAYER TopMetal1 ( -379100 -593680 ) ( -376900 593680 )
        + LAYER TopMetal1 ( -454700 -593680 ) ( -452500 593680 )
        + LAYER TopMetal1 ( -530300 -593680 ) ( -528100 593680 )
        + LAYER TopMetal1 ( -605900 -593680 ) ( -603700 593680 )
        + LAYER TopMetal1 ( -681500 -593680 ) ( -679300 593680 )
        + LAYER TopMetal1 ( -757100 -593680 ) ( -754900 593680 )
        + LAYER TopMetal1 ( -832700 -593680 ) ( -830500 593680 )
        + LAYER TopMetal1 ( -908300 -593680 ) ( -906100 593680 )
        + LAYER TopMetal1 ( -983900 -593680 ) ( -981700 593680 )
        + LAYER TopMetal1 ( -1059500 -593680 ) ( -1057300 593680 )
        + LAYER TopMetal1 ( -1135100 -593680 ) ( -1132900 593680 )
        + LAYER TopMetal1 ( -1210700 -593680 ) ( -1208500 593680 )
        + LAYER TopMetal1 ( -1286300 -593680 ) ( -1284100 593680 )
        + LAYER TopMetal1 ( -1361900 -593680 ) ( -1359700 593680 )
        + FIXED ( 1422280 604800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -593680 ) ( 1100 593680 )
        + LAYER TopMetal1 ( -76700 -593680 ) ( -74500 593680 )
        + LAYER TopMetal1 ( -152300 -593680 ) ( -150100 593680 )
        + LAYER TopMetal1 ( -227900 -593680 ) ( -225700 593680 )
        + LAYER TopMetal1 ( -303500 -593680 ) ( -301300 593680 )
        + LAYER TopMetal1 ( -379100 -593680 ) ( -376900 593680 )
        + LAYER TopMetal1 ( -454700 -593680 ) ( -452500 593680 )
        + LAYER TopMetal1 ( -530300 -593680 ) ( -528100 593680 )
        + LAYER TopMetal1 ( -605900 -593680 ) ( -603700 593680 )
        + LAYER TopMetal1 ( -681500 -593680 ) ( -679300 593680 )
        + LAYER TopMetal1 ( -757100 -593680 ) ( -754900 593680 )
        + LAYER TopMetal1 ( -832700 -593680 ) ( -830500 593680 )
        + LAYER TopMetal1 ( -908300 -593680 ) ( -906100 593680 )
        + LAYER TopMetal1 ( -983900 -593680 ) ( -981700 593680 )
        + LAYER TopMetal1 ( -1059500 -593680 ) ( -1057300 593680 )
        + LAYER TopMetal1 ( -1135100 -593680 ) ( -1132900 593680 )
        + LAYER TopMetal1 ( -1210700 -593680 ) ( -1208500 593680 )
        + LAYER TopMetal1 ( -1286300 -593680 ) ( -1284100 593680 )
        + LAYER TopMetal1 ( -1361900 -593680 ) ( -1359700 593680 )
        + FIXED ( 1384480 604800 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 564060 ) N ;
    - evt_buffer + NET evt_buffer + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 181020 ) N ;
    - evt_close + NET evt_close + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 736260 ) N ;
    - evt_free + NET evt_free + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 737100 ) N ;
    - evt_ready + NET evt_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 165060 ) N ;
    - evt_release + NET evt_release + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 160860 ) N ;
    - evt_track_credit + NET evt_track_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 748020 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 159180 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 628740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 202020 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 201180 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200340 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 199500 ) N ;
    - scan_out[0] + NET wbus_data_q\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1049580 ) N ;
    - scan_out[1] + NET u_issue_schedule.slots\[60\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1050420 ) N ;
    - scan_out[2] + NET net5294 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1048740 ) N ;
    - scan_out[3] + NET seed_data_q\[26\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1051260 ) N ;
    - seed_buffer + NET seed_buffer + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 743820 ) N ;
    - seed_data[0] + NET seed_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 823620 ) N ;
    - seed_data[10] + NET seed_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1041180 ) N ;
    - seed_data[11] + NET seed_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1019340 ) N ;
    - seed_data[12] + NET seed_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1027740 ) N ;
    - seed_data[13] + NET seed_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1039500 ) N ;
    - seed_data[14] + NET seed_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1015140 ) N ;
    - seed_data[15] + NET seed_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1013460 ) N ;
    - seed_data[16] + NET seed_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 828660 ) N ;
    - seed_data[17] + NET seed_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1046220 ) N ;
    - seed_data[18] + NET seed_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1024380 ) N ;
    - seed_data[19] + NET seed_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1047060 ) N ;
    - seed_data[1] + NET seed_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 802620 ) N ;
    - seed_data[20] + NET seed_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1023540 ) N ;
    - seed_data[21] + NET seed_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1026060 ) N ;
    - seed_data[22] + NET seed_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 783300 ) N ;
    - seed_data[23] + NET seed_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 722820 ) N ;
    - seed_data[24] + NET seed_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1042860 ) N ;
    - seed_data[25] + NET seed_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1022700 ) N ;
    - seed_data[26] + NET seed_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1043700 ) N ;
    - seed_data[27] + NET seed_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1037820 ) N ;
    - seed_data[28] + NET seed_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1030260 ) N ;
    - seed_data[29] + NET seed_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1044540 ) N ;
    - seed_data[2] + NET seed_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1040340 ) N ;
    - seed_data[30] + NET seed_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1028580 ) N ;
    - seed_data[31] + NET seed_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 198660 ) N ;
    - seed_data[3] + NET seed_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1021020 ) N ;
    - seed_data[4] + NET seed_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1042020 ) N ;
    - seed_data[5] + NET seed_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1047900 ) N ;
    - seed_data[6] + NET seed_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 825300 ) N ;
    - seed_data[7] + NET seed_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1045380 ) N ;
    - seed_data[8] + NET seed_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 773220 ) N ;
    - seed_data[9] + NET seed_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1015980 ) N ;
    - seed_index[0] + NET seed_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 794220 ) N ;
    - seed_index[1] + NET seed_index[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 811020 ) N ;
    - seed_index[2] + NET seed_index[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 788340 ) N ;
    - seed_index[3] + NET seed_index[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 844620 ) N ;
    - seed_index[4] + NET seed_index[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 777420 ) N ;
    - seed_index[5] + NET seed_index[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 855540 ) N ;
    - seed_index[6] + NET seed_index[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 851340 ) N ;
    - seed_index[7] + NET seed_index[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 858900 ) N ;
    - seed_tag[0] + NET seed_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 750540 ) N ;
    - seed_tag[1] + NET seed_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 749700 ) N ;
    - seed_tag[2] + NET seed_tag[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 782460 ) N ;
    - seed_tag[3] + NET seed_tag[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 793380 ) N ;
    - seed_valid + NET seed_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 696780 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 160020 ) N ;
    - track_data[0] + NET track_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 829500 ) N ;
    - track_data[10] + NET track_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1032780 ) N ;
    - track_data[11] + NET track_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1021860 ) N ;
    - track_data[12] + NET track_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1029420 ) N ;
    - track_data[13] + NET track_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1038660 ) N ;
    - track_data[14] + NET track_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1036140 ) N ;
    - track_data[15] + NET track_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1014300 ) N ;
    - track_data[16] + NET track_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 790020 ) N ;
    - track_data[17] + NET track_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 816060 ) N ;
    - track_data[18] + NET track_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 800100 ) N ;
    - track_data[19] + NET track_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 839580 ) N ;
    - track_data[1] + NET track_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1033620 ) N ;
    - track_data[20] + NET track_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 780780 ) N ;
    - track_data[21] + NET track_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 847140 ) N ;
    - track_data[22] + NET track_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 853860 ) N ;
    - track_data[23] + NET track_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 857220 ) N ;
    - track_data[24] + NET track_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1031100 ) N ;
    - track_data[25] + NET track_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1036980 ) N ;
    - track_data[26] + NET track_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 959700 ) N ;
    - track_data[27] + NET track_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 956340 ) N ;
    - track_data[28] + NET track_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1034460 ) N ;
    - track_data[29] + NET track_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 937020 ) N ;
    - track_data[2] + NET track_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1020180 ) N ;
    - track_data[30] + NET track_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 756420 ) N ;
    - track_data[31] + NET track_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 764820 ) N ;
    - track_data[3] + NET track_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1026900 ) N ;
    - track_data[4] + NET track_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1016820 ) N ;
    - track_data[5] + NET track_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1017660 ) N ;
    - track_data[6] + NET track_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1018500 ) N ;
    - track_data[7] + NET track_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1035300 ) N ;
    - track_data[8] + NET track_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1031940 ) N ;
    - track_data[9] + NET track_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1025220 ) N ;
    - track_end + NET track_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 739620 ) N ;
    - track_valid + NET track_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 745500 ) N ;
    - wbus_addr[0] + NET wbus_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 190260 ) N ;
    - wbus_addr[1] + NET wbus_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 177660 ) N ;
    - wbus_addr[2] + NET wbus_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 197820 ) N ;
    - wbus_addr[3] + NET wbus_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 191940 ) N ;
    - wbus_addr[4] + NET wbus_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 179340 ) N ;
    - wbus_addr[5] + NET wbus_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 170100 ) N ;
    - wbus_addr[6] + NET wbus_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 171780 ) N ;
    - wbus_addr[7] + NET wbus_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 175980 ) N ;
    - wbus_bank[0] + NET wbus_bank[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 188580 ) N ;
    - wbus_bank[1] + NET wbus_bank[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 186900 ) N ;
    - wbus_data[0] + NET wbus_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 194460 ) N ;
    - wbus_data[10] + NET wbus_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 161700 ) N ;
    - wbus_data[11] + NET wbus_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 191100 ) N ;
    - wbus_data[12] + NET wbus_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 189420 ) N ;
    - wbus_data[13] + NET wbus_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 192780 ) N ;
    - wbus_data[14] + NET wbus_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 196980 ) N ;
    - wbus_data[15] + NET wbus_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 187740 ) N ;
    - wbus_data[16] + NET wbus_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 178500 ) N ;
    - wbus_data[17] + NET wbus_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 182700 ) N ;
    - wbus_data[18] + NET wbus_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 158340 ) N ;
    - wbus_data[19] + NET wbus_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 166740 ) N ;
    - wbus_data[1] + NET wbus_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 383460 ) N ;
    - wbus_data[20] + NET wbus_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 168420 ) N ;
    - wbus_data[21] + NET wbus_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 176820 ) N ;
    - wbus_data[22] + NET wbus_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 167580 ) N ;
    - wbus_data[23] + NET wbus_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 185220 ) N ;
    - wbus_data[24] + NET wbus_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 164220 ) N ;
    - wbus_data[25] + NET wbus_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 162540 ) N ;
    - wbus_data[26] + NET wbus_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 163380 ) N ;
    - wbus_data[27] + NET wbus_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 181860 ) N ;
    - wbus_data[28] + NET wbus_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 170940 ) N ;
    - wbus_data[29] + NET wbus_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 172620 ) N ;
    - wbus_data[2] + NET wbus_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 183540 ) N ;
    - wbus_data[30] + NET wbus_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 169260 ) N ;
    - wbus_data[31] + NET wbus_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 180180 ) N ;
    - wbus_data[3] + NET wbus_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 184380 ) N ;
    - wbus_data[4] + NET wbus_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 173460 ) N ;
    - wbus_data[5] + NET wbus_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 196140 ) N ;
    - wbus_data[6] + NET wbus_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 195300 ) N ;
    - wbus_data[7] + NET wbus_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 343140 ) N ;
    - wbus_data[8] + NET wbus_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 193620 ) N ;
    - wbus_data[9] + NET wbus_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 186060 ) N ;
    - wbus_op[0] + NET wbus_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 174300 ) N ;
    - wbus_op[1] + NET wbus_op[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 175140 ) N ;
    - wbus_valid + NET wbus_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 165900 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT + COMPONENT u_hit_map.g_bank\[2\].u_bank.u_macro RECT ( 80 1340 ) ( 722910 158310 ) ;
    - PLACEMENT + SOFT + COMPONENT u_hit_map.g_bank\[0\].u_bank.u_macro RECT ( 80 1051290 ) ( 722910 1208260 ) ;
    - PLACEMENT + SOFT + COMPONENT u_hit_map.g_bank\[3\].u_bank.u_macro RECT ( 723330 1340 ) ( 1446160 158310 ) ;
    - PLACEMENT + SOFT + COMPONENT u_hit_map.g_bank\[1\].u_bank.u_macro RECT ( 723330 1051290 ) ( 1446160 1208260 ) ;
END BLOCKAGES
END DESIGN
