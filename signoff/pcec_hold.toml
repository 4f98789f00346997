# pcec sign-off configuration of release 1.4: the functional ECO of release
# 1.4 on the layout of release 1.3 (eco/1.4, make eco-function-14), then the
# hold ECO (make hold), which gives the crossing endpoints the delay to
# tolerate 0.3 ns of tester skew between clk and pclk in scan, and buffers
# the ports whose views read optimistic and the nets within the slew margin.
# Its RTL is rtl/ itself.

include = ["signoff/pcec.limits.toml", "signoff/pcec_power.toml", "signoff/pcec_common.toml"]
design = "design.json"
# Patience 10 and 50 leave the mutant proofs at the same CPU limit of 20 s
# and the four survivors undecided (runs/function-05.rst), so the default
# margin on the other checks' time-outs is kept
patience = 2

# Capture times the paths between clk and pclk as single-cycle paths with
# the tester's skew, and the resets' release from the ports
[[mode]]
name = "capture"
sdc = ["constraints/pcec_capture.sdc"]

# In capture the tester releases each reset between 20 and 30 ns after the
# rising edge of its clock at the pin (doc/interface.rst, Test mode)
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["capture"]
input_ns = [20.0, 30.0]
against = "pin"

# The synthesized netlist is that of release 1.3 with the cones of the
# registers that the functional ECO of release 1.4 changes (make
# eco-function-14), as for release 1.3. The rtl check compares the final
# netlist with rtl/ itself.
[files]
synth = "build/eco14/netlist/pcec.v"
def = "build/hold/final/pcec.def"
gds = "build/hold/final/pcec.gds"

# Against release 1.3, only the cones of the functional ECO, the delay cells
# and buffers of the hold ECO and the fill cells around them change (make
# frozen-table lists them from the two DEFs)
[frozen]
start = "build/keepout/final/pcec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the logic of the functional ECO's registers (eco/1.4/registers.txt) that replaced the old, the delay cells before the crossing endpoints, the buffers at the listed ports and after the drivers of the nets within the slew margin, and the fill cells removed under them or added beside them (build/hold/changed_cells.txt, build/hold/hold_eco.rpt)"
# except list: written by make frozen-table from the ECO's changed cells
except = [
  "hold_delay_0", "hold_delay_1", "hold_delay_2", "hold_delay_3", "hold_delay_4", "hold_delay_5",
  "hold_delay_6", "hold_delay_7", "hold_delay_8", "hold_delay_9", "hold_delay_10", "hold_delay_11",
  "hold_delay_12", "hold_delay_13", "hold_delay_14", "hold_delay_15", "hold_delay_16", "hold_delay_17",
  "hold_delay_18", "hold_delay_19", "hold_delay_20", "hold_delay_21", "hold_delay_22", "hold_delay_23",
  "hold_delay_24", "hold_delay_25", "hold_delay_26", "hold_delay_27", "hold_delay_28", "hold_delay_29",
  "hold_delay_30", "hold_delay_31", "hold_delay_32", "hold_delay_33", "hold_delay_34", "hold_delay_35",
  "hold_delay_36", "hold_delay_37", "hold_delay_38", "hold_delay_39", "hold_delay_40", "hold_delay_41",
  "hold_delay_42", "hold_delay_43", "hold_delay_44", "hold_delay_45", "hold_delay_46", "hold_delay_47",
  "hold_delay_48", "hold_delay_49", "hold_delay_50", "hold_delay_51", "hold_delay_52", "hold_delay_53",
  "hold_delay_54", "hold_delay_55", "hold_delay_56", "hold_delay_57", "hold_delay_58", "hold_delay_59",
  "hold_delay_60", "hold_delay_61", "hold_delay_62", "hold_delay_63", "hold_delay_64", "hold_delay_65",
  "hold_delay_66", "hold_delay_67", "hold_delay_68", "hold_delay_69", "hold_delay_70", "hold_delay_71",
  "hold_delay_72", "hold_delay_73", "hold_delay_74", "hold_delay_75", "hold_delay_76", "hold_delay_77",
  "hold_delay_78", "hold_delay_79", "hold_delay_80", "hold_delay_81", "hold_delay_82", "hold_delay_83",
  "hold_delay_84", "hold_delay_85", "hold_delay_86", "hold_delay_87", "hold_delay_88", "hold_delay_89",
  "hold_delay_90", "hold_delay_91", "hold_delay_92", "hold_delay_93", "hold_delay_94", "hold_delay_95",
  "hold_delay_96", "hold_delay_97", "hold_delay_98", "hold_delay_99", "hold_delay_100", "hold_delay_101",
  "hold_delay_102", "hold_delay_103", "hold_delay_104", "hold_delay_105", "hold_delay_106", "hold_delay_107",
  "hold_delay_108", "hold_delay_109", "hold_delay_110", "hold_delay_111", "hold_delay_112", "hold_delay_113",
  "hold_delay_114", "hold_delay_115", "hold_delay_116", "hold_delay_117", "hold_delay_118", "hold_delay_119",
  "hold_delay_120", "hold_delay_121", "hold_delay_122", "hold_delay_123", "hold_delay_124", "hold_delay_125",
  "hold_delay_126", "hold_delay_127", "hold_delay_128", "hold_delay_129", "hold_delay_130", "hold_delay_131",
  "hold_delay_132", "hold_delay_133", "hold_delay_134", "hold_delay_135", "hold_delay_136", "hold_delay_137",
  "hold_delay_138", "hold_delay_139", "hold_delay_140", "hold_delay_141", "hold_delay_142", "hold_delay_143",
  "hold_delay_144", "hold_delay_145", "hold_delay_146", "hold_delay_147", "hold_delay_148", "hold_delay_149",
  "hold_delay_150", "hold_delay_151", "hold_delay_152", "hold_delay_153", "hold_delay_154", "hold_delay_155",
  "hold_delay_156", "hold_delay_157", "hold_delay_158", "hold_delay_159", "hold_delay_160", "hold_delay_161",
  "hold_delay_162", "hold_delay_163", "hold_delay_164", "hold_delay_165", "hold_delay_166", "hold_delay_167",
  "hold_delay_168", "hold_delay_169", "hold_delay_170", "hold_delay_171", "hold_delay_172", "hold_delay_173",
  "hold_delay_174", "hold_delay_175", "hold_delay_176", "hold_delay_177", "hold_delay_178", "hold_delay_179",
  "hold_delay_180", "hold_delay_181", "hold_delay_182", "hold_delay_183", "hold_delay_184", "hold_delay_185",
  "hold_delay_186", "hold_delay_187", "hold_delay_188", "hold_delay_189", "hold_delay_190", "hold_delay_191",
  "hold_delay_192", "hold_delay_193", "hold_delay_194", "hold_delay_195", "hold_delay_196", "hold_delay_197",
  "hold_delay_198", "hold_delay_199", "hold_delay_200", "hold_delay_201", "hold_delay_202", "hold_delay_203",
  "hold_delay_204", "hold_delay_205", "hold_delay_206", "hold_delay_207", "hold_delay_208", "hold_delay_209",
  "hold_delay_210", "hold_delay_211", "hold_delay_212", "hold_delay_213", "hold_delay_214", "hold_delay_215",
  "hold_delay_216", "hold_delay_217", "hold_delay_218", "hold_delay_219", "hold_delay_220", "hold_delay_221",
  "hold_delay_222", "hold_delay_223", "hold_delay_224", "hold_delay_225", "hold_delay_226", "hold_delay_227",
  "hold_delay_228", "hold_delay_229", "hold_delay_230", "hold_delay_231", "hold_delay_232", "hold_delay_233",
  "hold_delay_234", "hold_delay_235", "hold_delay_236", "hold_delay_237", "hold_delay_238", "hold_delay_239",
  "hold_delay_240", "hold_delay_241", "hold_delay_242", "hold_delay_243", "hold_delay_244", "hold_delay_245",
  "hold_delay_246", "hold_delay_247", "hold_delay_248", "hold_delay_249", "hold_delay_250", "hold_delay_251",
  "hold_delay_252", "hold_delay_253", "hold_delay_254", "hold_delay_255", "hold_delay_256", "hold_delay_257",
  "hold_delay_258", "hold_delay_259", "hold_delay_260", "hold_delay_261", "hold_delay_262", "hold_delay_263",
  "hold_delay_264", "hold_delay_265", "hold_delay_266", "hold_delay_267", "hold_delay_268", "hold_delay_269",
  "hold_delay_270", "hold_delay_271", "hold_delay_272", "hold_delay_273", "hold_delay_274", "hold_delay_275",
  "hold_delay_276", "hold_delay_277", "hold_delay_278", "hold_delay_279", "hold_delay_280", "hold_delay_281",
  "hold_delay_282", "hold_delay_283", "hold_delay_284", "hold_delay_285", "hold_delay_286", "hold_delay_287",
  "hold_delay_288", "hold_delay_289", "hold_delay_290", "hold_delay_291", "hold_delay_292", "hold_delay_293",
  "hold_delay_294", "hold_delay_295", "hold_delay_296", "hold_delay_297", "hold_delay_298", "hold_delay_299",
  "hold_delay_300", "hold_delay_301", "hold_delay_302", "hold_delay_303", "hold_delay_304", "hold_delay_305",
  "hold_delay_306", "hold_delay_307", "hold_delay_308", "hold_delay_309", "hold_delay_310", "hold_delay_311",
  "hold_delay_312", "hold_delay_313", "hold_delay_314", "hold_delay_315", "hold_delay_316", "hold_delay_317",
  "hold_delay_318", "hold_delay_319", "hold_delay_320", "hold_delay_321", "hold_delay_322", "hold_delay_323",
  "hold_delay_324", "hold_delay_325", "hold_delay_326", "hold_delay_327", "hold_delay_328", "hold_delay_329",
  "hold_delay_330", "hold_delay_331", "hold_delay_332", "hold_delay_333", "hold_delay_334", "hold_delay_335",
  "hold_delay_336", "hold_delay_337", "hold_delay_338", "hold_delay_339", "hold_delay_340", "hold_delay_341",
  "hold_delay_342", "hold_delay_343", "hold_delay_344", "hold_delay_345", "hold_delay_346", "hold_delay_347",
  "hold_delay_348", "hold_delay_349", "hold_delay_350", "hold_delay_351", "hold_delay_352", "hold_delay_353",
  "hold_delay_354", "hold_delay_355", "hold_delay_356", "hold_delay_357", "hold_delay_358", "hold_delay_359",
  "hold_delay_360", "hold_delay_361", "hold_delay_362", "hold_delay_363", "hold_delay_364", "hold_delay_365",
  "hold_delay_366", "hold_delay_367", "hold_delay_368", "hold_delay_369", "hold_delay_370", "hold_delay_371",
  "hold_delay_372", "hold_delay_373", "hold_delay_374", "hold_delay_375", "hold_delay_376", "hold_delay_377",
  "hold_delay_378", "hold_delay_379", "hold_delay_380", "hold_delay_381", "hold_delay_382", "hold_delay_383",
  "hold_delay_384", "hold_delay_385", "hold_delay_386", "hold_delay_387", "hold_delay_388", "hold_delay_389",
  "hold_delay_390", "hold_delay_391", "hold_delay_392", "hold_delay_393", "hold_delay_394", "hold_delay_395",
  "hold_delay_396", "hold_delay_397", "hold_delay_398", "hold_delay_399", "hold_delay_400", "hold_delay_401",
  "hold_delay_402", "hold_delay_403", "hold_delay_404", "hold_delay_405", "hold_delay_406", "hold_delay_407",
  "hold_delay_408", "hold_delay_409", "hold_delay_410", "hold_delay_411", "hold_delay_412", "hold_delay_413",
  "hold_delay_414", "hold_delay_415", "hold_delay_416", "hold_delay_417", "hold_delay_418", "hold_delay_419",
  "hold_delay_420", "hold_delay_421", "hold_delay_422", "hold_delay_423", "hold_delay_424", "hold_delay_425",
  "hold_delay_426", "hold_delay_427", "hold_delay_428", "hold_delay_429", "hold_delay_430", "hold_delay_431",
  "hold_delay_432", "hold_delay_433", "hold_delay_434", "hold_delay_435", "hold_delay_436", "hold_delay_437",
  "hold_delay_438", "hold_delay_439", "hold_delay_440", "hold_delay_441", "hold_delay_442", "hold_delay_443",
  "port_buffer_444", "port_buffer_445", "port_buffer_446", "port_buffer_447", "port_buffer_448", "port_buffer_449",
  "port_buffer_450", "port_buffer_451", "port_buffer_452", "port_buffer_453", "port_buffer_454", "port_buffer_455",
  "port_buffer_456", "port_buffer_457", "port_buffer_458", "port_buffer_459", "port_buffer_460", "port_buffer_461",
  "port_buffer_462", "port_buffer_463", "port_buffer_464", "port_buffer_465", "port_buffer_466", "port_buffer_467",
  "slew_buffer_468", "slew_buffer_469", "slew_buffer_470", "slew_buffer_471", "slew_buffer_472", "slew_buffer_473",
  "slew_buffer_474", "slew_buffer_475", "slew_buffer_476", "slew_buffer_477", "slew_buffer_478", "slew_buffer_479",
  "slew_buffer_480", "slew_buffer_481", "slew_buffer_482", "slew_buffer_483", "slew_buffer_484", "slew_buffer_485",
  "slew_buffer_486", "slew_buffer_487", "slew_buffer_488", "slew_buffer_489", "slew_buffer_490", "slew_buffer_491",
  "slew_buffer_492", "slew_buffer_493", "slew_buffer_494", "slew_buffer_495", "slew_buffer_496", "slew_buffer_497",
  "slew_buffer_498", "slew_buffer_499", "slew_buffer_500", "slew_buffer_501", "slew_buffer_502", "slew_buffer_503",
  "FILLER_0_3092", "FILLER_0_3100", "FILLER_0_3104", "FILLER_0_3108", "FILLER_0_3114", "FILLER_0_3212",
  "FILLER_0_3216", "FILLER_0_3220", "FILLER_0_3226", "FILLER_0_3228", "FILLER_0_3230", "FILLER_0_3236",
  "FILLER_0_3240", "FILLER_0_3244", "FILLER_0_3252", "FILLER_0_3254", "FILLER_0_3258", "FILLER_0_3294",
  "FILLER_0_3302", "FILLER_0_3310", "FILLER_0_3314", "FILLER_0_3318", "FILLER_0_3324", "FILLER_0_3334",
  "FILLER_0_3358", "FILLER_0_3552", "FILLER_0_3560", "FILLER_0_3562", "FILLER_0_3566", "FILLER_0_3568",
  "FILLER_0_3576", "FILLER_0_3580", "FILLER_0_3584", "FILLER_0_3590", "FILLER_0_3664", "FILLER_0_3672",
  "FILLER_0_3674", "FILLER_0_3678", "FILLER_0_3736", "FILLER_0_3744", "FILLER_0_3748", "FILLER_0_3752",
  "FILLER_0_3758", "FILLER_0_3760", "FILLER_0_3762", "FILLER_0_3768", "FILLER_0_3772", "FILLER_0_3776",
  "FILLER_0_3784", "FILLER_0_3786", "FILLER_0_3790", "FILLER_0_3792", "FILLER_0_3800", "FILLER_0_3804",
  "FILLER_0_3808", "FILLER_0_3814", "FILLER_107_3305", "FILLER_107_3307", "FILLER_107_3313", "FILLER_107_3317",
  "FILLER_108_3270", "FILLER_108_3272", "FILLER_108_3278", "FILLER_108_3282", "FILLER_108_3330", "FILLER_108_3338",
  "FILLER_108_3340", "FILLER_108_3344", "FILLER_110_2805", "FILLER_110_2813", "FILLER_110_2815", "FILLER_110_3125",
  "FILLER_110_3129", "FILLER_110_3133", "FILLER_110_3139", "FILLER_110_3188", "FILLER_110_3192", "FILLER_110_3196",
  "FILLER_110_3200", "FILLER_110_3202", "FILLER_110_3254", "FILLER_110_3258", "FILLER_110_3262", "FILLER_110_3266",
  "FILLER_111_3020", "FILLER_111_3022", "FILLER_111_3028", "FILLER_111_3083", "FILLER_111_3087", "FILLER_111_3089",
  "FILLER_111_3091", "FILLER_111_3330", "FILLER_111_3338", "FILLER_111_3339", "FILLER_111_3341", "FILLER_112_2799",
  "FILLER_112_2803", "FILLER_112_2805", "FILLER_112_2807", "FILLER_112_2814", "FILLER_112_3034", "FILLER_112_3042",
  "FILLER_112_3043", "FILLER_112_3047", "FILLER_112_3049", "FILLER_112_3112", "FILLER_112_3120", "FILLER_112_3124",
  "FILLER_113_2918", "FILLER_113_2920", "FILLER_113_2926", "FILLER_113_3094", "FILLER_113_3102", "FILLER_113_3103",
  "FILLER_113_3211", "FILLER_113_3219", "FILLER_113_3253", "FILLER_113_3261", "FILLER_113_3262", "FILLER_113_3264",
  "FILLER_113_3354", "FILLER_113_3358", "FILLER_113_3362", "FILLER_113_3369", "FILLER_114_3056", "FILLER_114_3058",
  "FILLER_114_3064", "FILLER_114_3068", "FILLER_114_3360", "FILLER_114_3368", "FILLER_114_3370", "FILLER_114_3374",
  "FILLER_114_3391", "FILLER_114_3399", "FILLER_114_3404", "FILLER_114_3406", "FILLER_115_2911", "FILLER_115_2919",
  "FILLER_115_2920", "FILLER_115_2924", "FILLER_115_2926", "FILLER_115_2932", "FILLER_115_2948", "FILLER_115_2956",
  "FILLER_115_2959", "FILLER_115_2963", "FILLER_115_2992", "FILLER_115_2996", "FILLER_115_2998", "FILLER_115_3000",
  "FILLER_115_3053", "FILLER_115_3061", "FILLER_115_3113", "FILLER_115_3117", "FILLER_115_3121", "FILLER_115_3125",
  "FILLER_115_3127", "FILLER_115_3271", "FILLER_115_3273", "FILLER_115_3279", "FILLER_116_3027", "FILLER_116_3035",
  "FILLER_116_3040", "FILLER_116_3042", "FILLER_116_3104", "FILLER_116_3112", "FILLER_116_3153", "FILLER_117_3033",
  "FILLER_117_3037", "FILLER_117_3041", "FILLER_117_3047", "FILLER_117_3081", "FILLER_117_3089", "FILLER_117_3091",
  "FILLER_117_3095", "FILLER_117_3236", "FILLER_117_3240", "FILLER_117_3242", "FILLER_117_3244", "FILLER_117_3267",
  "FILLER_117_3271", "FILLER_117_3273", "FILLER_117_3275", "FILLER_117_3283", "FILLER_117_3287", "FILLER_117_3289",
  "FILLER_117_3291", "FILLER_117_3348", "FILLER_117_3356", "FILLER_118_2915", "FILLER_118_2923", "FILLER_118_2924",
  "FILLER_118_2928", "FILLER_118_2930", "FILLER_118_2947", "FILLER_118_2955", "FILLER_118_2956", "FILLER_118_2960",
  "FILLER_118_2962", "FILLER_118_2987", "FILLER_118_2995", "FILLER_118_3000", "FILLER_118_3002", "FILLER_118_3003",
  "FILLER_118_3011", "FILLER_118_3234", "FILLER_118_3242", "FILLER_118_3244", "FILLER_118_3302", "FILLER_118_3306",
  "FILLER_118_3308", "FILLER_118_3310", "FILLER_118_3318", "FILLER_118_3322", "FILLER_118_3326", "FILLER_118_3330",
  "FILLER_118_3332", "FILLER_118_3370", "FILLER_118_3378", "FILLER_118_3379", "FILLER_118_3383", "FILLER_118_3385",
  "FILLER_118_3386", "FILLER_118_3394", "FILLER_118_3395", "FILLER_118_3399", "FILLER_118_3401", "FILLER_119_3123",
  "FILLER_119_3301", "FILLER_119_3305", "FILLER_119_3307", "FILLER_119_3309", "FILLER_119_3317", "FILLER_119_3321",
  "FILLER_119_3325", "FILLER_119_3329", "FILLER_119_3331", "FILLER_119_3385", "FILLER_119_3389", "FILLER_119_3393",
  "FILLER_119_3399", "FILLER_120_2982", "FILLER_120_2990", "FILLER_120_2992", "FILLER_120_2996", "FILLER_120_3065",
  "FILLER_120_3069", "FILLER_120_3073", "FILLER_120_3079", "FILLER_120_3081", "FILLER_120_3089", "FILLER_120_3092",
  "FILLER_120_3096", "FILLER_120_3275", "FILLER_120_3283", "FILLER_120_3288", "FILLER_120_3290", "FILLER_120_3291",
  "FILLER_120_3299", "FILLER_120_3300", "FILLER_120_3304", "FILLER_120_3306", "FILLER_120_3399", "FILLER_120_3407",
  "FILLER_120_3408", "FILLER_120_3412", "FILLER_120_3414", "FILLER_121_3038", "FILLER_121_3046", "FILLER_121_3048",
  "FILLER_121_3052", "FILLER_121_3136", "FILLER_121_3140", "FILLER_121_3142", "FILLER_121_3144", "FILLER_121_3290",
  "FILLER_121_3292", "FILLER_121_3298", "FILLER_121_3302", "FILLER_121_3322", "FILLER_121_3326", "FILLER_121_3328",
  "FILLER_121_3330", "FILLER_121_3338", "FILLER_121_3346", "FILLER_122_3323", "FILLER_122_3325", "FILLER_122_3331",
  "FILLER_122_3387", "FILLER_122_3395", "FILLER_122_3396", "FILLER_122_3407", "FILLER_122_3415", "FILLER_122_3417",
  "FILLER_123_3054", "FILLER_123_3062", "FILLER_123_3063", "FILLER_123_3067", "FILLER_123_3069", "FILLER_123_3078",
  "FILLER_123_3086", "FILLER_123_3091", "FILLER_123_3093", "FILLER_123_3304", "FILLER_123_3312", "FILLER_123_3313",
  "FILLER_123_3317", "FILLER_123_3319", "FILLER_125_3025", "FILLER_125_3033", "FILLER_125_3034", "FILLER_125_3038",
  "FILLER_125_3040", "FILLER_126_3092", "FILLER_126_3100", "FILLER_126_3101", "FILLER_126_3105", "FILLER_126_3107",
  "FILLER_126_3229", "FILLER_126_3233", "FILLER_126_3237", "FILLER_126_3241", "FILLER_126_3243", "FILLER_126_3304",
  "FILLER_126_3312", "FILLER_126_3313", "FILLER_126_3320", "FILLER_126_3328", "FILLER_126_3329", "FILLER_126_3331",
  "FILLER_126_3350", "FILLER_126_3358", "FILLER_126_3359", "FILLER_127_2911", "FILLER_127_2919", "FILLER_127_2924",
  "FILLER_127_2927", "FILLER_127_2928", "FILLER_127_2935", "FILLER_127_3069", "FILLER_127_3077", "FILLER_127_3078",
  "FILLER_127_3082", "FILLER_127_3084", "FILLER_127_3214", "FILLER_127_3222", "FILLER_127_3226", "FILLER_127_3354",
  "FILLER_127_3362", "FILLER_127_3363", "FILLER_127_3367", "FILLER_127_3369", "FILLER_127_3388", "FILLER_127_3396",
  "FILLER_127_3397", "FILLER_127_3401", "FILLER_127_3403", "FILLER_128_3391", "FILLER_128_3399", "FILLER_128_3400",
  "FILLER_130_2795", "FILLER_130_2797", "FILLER_130_2803", "FILLER_130_2955", "FILLER_130_2963", "FILLER_130_2998",
  "FILLER_130_3225", "FILLER_130_3233", "FILLER_130_3237", "FILLER_130_3364", "FILLER_130_3368", "FILLER_130_3370",
  "FILLER_130_3372", "FILLER_130_3404", "FILLER_130_3412", "FILLER_130_3415", "FILLER_130_3419", "FILLER_131_2787",
  "FILLER_131_2789", "FILLER_131_2795", "FILLER_131_2799", "FILLER_131_3145", "FILLER_131_3257", "FILLER_131_3261",
  "FILLER_131_3265", "FILLER_131_3269", "FILLER_131_3328", "FILLER_131_3336", "FILLER_131_3337", "FILLER_131_3344",
  "FILLER_131_3345", "FILLER_131_3352", "FILLER_131_3356", "FILLER_132_2742", "FILLER_132_2746", "FILLER_132_2750",
  "FILLER_132_2757", "FILLER_132_3192", "FILLER_132_3200", "FILLER_132_3239", "FILLER_132_3247", "FILLER_132_3340",
  "FILLER_132_3344", "FILLER_132_3346", "FILLER_132_3348", "FILLER_132_3356", "FILLER_132_3360", "FILLER_132_3364",
  "FILLER_132_3371", "FILLER_133_2842", "FILLER_133_2850", "FILLER_133_2851", "FILLER_133_2853", "FILLER_133_2938",
  "FILLER_133_2946", "FILLER_133_2951", "FILLER_133_2953", "FILLER_133_2962", "FILLER_133_2970", "FILLER_133_2975",
  "FILLER_133_2977", "FILLER_133_3080", "FILLER_133_3088", "FILLER_133_3093", "FILLER_133_3095", "FILLER_133_3126",
  "FILLER_133_3130", "FILLER_133_3132", "FILLER_133_3134", "FILLER_133_3138", "FILLER_133_3140", "FILLER_133_3237",
  "FILLER_133_3245", "FILLER_133_3282", "FILLER_133_3290", "FILLER_133_3399", "FILLER_133_3407", "FILLER_133_3410",
  "FILLER_134_2964", "FILLER_134_2972", "FILLER_134_2977", "FILLER_134_2979", "FILLER_134_2988", "FILLER_134_2990",
  "FILLER_134_2996", "FILLER_134_2998", "FILLER_134_3217", "FILLER_134_3221", "FILLER_134_3223", "FILLER_134_3225",
  "FILLER_134_3261", "FILLER_134_3269", "FILLER_134_3283", "FILLER_134_3291", "FILLER_134_3292", "FILLER_134_3294",
  "FILLER_134_3303", "FILLER_134_3311", "FILLER_134_3318", "FILLER_134_3326", "FILLER_134_3330", "FILLER_135_2704",
  "FILLER_135_2712", "FILLER_135_2716", "FILLER_135_2774", "FILLER_135_2782", "FILLER_135_2794", "FILLER_135_2802",
  "FILLER_135_2803", "FILLER_135_2805", "FILLER_135_2819", "FILLER_135_2827", "FILLER_135_2830", "FILLER_135_2834",
  "FILLER_135_3078", "FILLER_135_3086", "FILLER_135_3277", "FILLER_135_3285", "FILLER_135_3286", "FILLER_135_3290",
  "FILLER_135_3292", "FILLER_135_3301", "FILLER_135_3309", "FILLER_136_2851", "FILLER_136_2855", "FILLER_136_2859",
  "FILLER_136_2865", "FILLER_136_3061", "FILLER_136_3063", "FILLER_136_3069", "FILLER_136_3071", "FILLER_136_3110",
  "FILLER_136_3296", "FILLER_136_3304", "FILLER_136_3309", "FILLER_136_3311", "FILLER_136_3312", "FILLER_136_3320",
  "FILLER_136_3321", "FILLER_136_3325", "FILLER_136_3327", "FILLER_136_3336", "FILLER_136_3340", "FILLER_136_3344",
  "FILLER_136_3348", "FILLER_136_3355", "FILLER_136_3357", "FILLER_136_3363", "FILLER_136_3367", "FILLER_136_3398",
  "FILLER_136_3406", "FILLER_136_3407", "FILLER_136_3411", "FILLER_136_3413", "FILLER_137_2704", "FILLER_137_2708",
  "FILLER_137_2710", "FILLER_137_2712", "FILLER_137_2720", "FILLER_137_2728", "FILLER_137_2805", "FILLER_137_2813",
  "FILLER_137_2814", "FILLER_137_2818", "FILLER_137_2820", "FILLER_137_2821", "FILLER_137_2829", "FILLER_137_2830",
  "FILLER_137_2834", "FILLER_137_2836", "FILLER_137_2837", "FILLER_137_2845", "FILLER_137_3298", "FILLER_137_3306",
  "FILLER_137_3307", "FILLER_137_3311", "FILLER_137_3313", "FILLER_138_2711", "FILLER_138_2715", "FILLER_138_2719",
  "FILLER_138_2723", "FILLER_138_2893", "FILLER_138_2901", "FILLER_138_2925", "FILLER_138_2933", "FILLER_138_2934",
  "FILLER_138_2936", "FILLER_138_3050", "FILLER_138_3058", "FILLER_138_3222", "FILLER_138_3226", "FILLER_138_3230",
  "FILLER_138_3234", "FILLER_138_3236", "FILLER_138_3272", "FILLER_138_3280", "FILLER_138_3281", "FILLER_138_3283",
  "FILLER_138_3334", "FILLER_138_3342", "FILLER_139_2748", "FILLER_139_2752", "FILLER_139_2756", "FILLER_139_2760",
  "FILLER_139_2762", "FILLER_139_2781", "FILLER_139_2785", "FILLER_139_2789", "FILLER_139_2795", "FILLER_139_2845",
  "FILLER_139_2849", "FILLER_139_2851", "FILLER_139_2853", "FILLER_139_2971", "FILLER_139_2979", "FILLER_139_2980",
  "FILLER_139_3008", "FILLER_139_3043", "FILLER_139_3051", "FILLER_139_3229", "FILLER_139_3237", "FILLER_139_3238",
  "FILLER_139_3240", "FILLER_139_3269", "FILLER_139_3277", "FILLER_139_3279", "FILLER_139_3283", "FILLER_139_3390",
  "FILLER_139_3398", "FILLER_139_3399", "FILLER_140_2736", "FILLER_140_2744", "FILLER_140_2748", "FILLER_140_2789",
  "FILLER_140_2791", "FILLER_140_2797", "FILLER_140_2826", "FILLER_140_2834", "FILLER_140_2835", "FILLER_140_2837",
  "FILLER_140_2874", "FILLER_140_2878", "FILLER_140_2882", "FILLER_140_2889", "FILLER_140_2991", "FILLER_140_2995",
  "FILLER_140_2999", "FILLER_140_3003", "FILLER_140_3044", "FILLER_140_3048", "FILLER_140_3052", "FILLER_140_3056",
  "FILLER_140_3305", "FILLER_140_3313", "FILLER_140_3314", "FILLER_140_3318", "FILLER_140_3320", "FILLER_141_2829",
  "FILLER_141_2837", "FILLER_141_2838", "FILLER_141_2842", "FILLER_141_2844", "FILLER_141_2983", "FILLER_141_2987",
  "FILLER_141_2991", "FILLER_141_2995", "FILLER_141_3002", "FILLER_141_3010", "FILLER_141_3248", "FILLER_141_3256",
  "FILLER_141_3259", "FILLER_141_3263", "FILLER_141_3280", "FILLER_141_3288", "FILLER_141_3290", "FILLER_141_3334",
  "FILLER_141_3342", "FILLER_141_3344", "FILLER_141_3348", "FILLER_141_3366", "FILLER_141_3374", "FILLER_141_3377",
  "FILLER_141_3381", "FILLER_142_2789", "FILLER_142_2791", "FILLER_142_2797", "FILLER_142_2801", "FILLER_142_2805",
  "FILLER_142_2813", "FILLER_142_2910", "FILLER_142_2914", "FILLER_142_2918", "FILLER_142_2922", "FILLER_142_3365",
  "FILLER_142_3373", "FILLER_142_3374", "FILLER_142_3378", "FILLER_142_3380", "FILLER_143_2723", "FILLER_143_2731",
  "FILLER_143_2732", "FILLER_143_2736", "FILLER_143_2738", "FILLER_143_2762", "FILLER_143_2770", "FILLER_143_2771",
  "FILLER_143_2775", "FILLER_143_2777", "FILLER_143_2877", "FILLER_143_2885", "FILLER_143_2886", "FILLER_143_2888",
  "FILLER_143_2925", "FILLER_143_2933", "FILLER_143_2934", "FILLER_143_2936", "FILLER_143_2942", "FILLER_143_2946",
  "FILLER_143_2950", "FILLER_143_2956", "FILLER_144_2768", "FILLER_144_2776", "FILLER_144_2777", "FILLER_144_2814",
  "FILLER_144_2822", "FILLER_144_2823", "FILLER_144_2827", "FILLER_144_2829", "FILLER_144_2830", "FILLER_144_2838",
  "FILLER_144_2839", "FILLER_144_2843", "FILLER_144_2845", "FILLER_144_2846", "FILLER_144_2854", "FILLER_144_2855",
  "FILLER_144_2859", "FILLER_144_2861", "FILLER_144_2910", "FILLER_144_2918", "FILLER_144_2923", "FILLER_144_2925",
  "FILLER_144_2950", "FILLER_144_2958", "FILLER_144_2961", "FILLER_144_2965", "FILLER_144_2966", "FILLER_144_2974",
  "FILLER_144_3264", "FILLER_144_3272", "FILLER_144_3276", "FILLER_145_2743", "FILLER_145_2745", "FILLER_145_2751",
  "FILLER_145_2936", "FILLER_145_2944", "FILLER_145_3207", "FILLER_145_3215", "FILLER_145_3216", "FILLER_145_3218",
  "FILLER_145_3225", "FILLER_145_3229", "FILLER_145_3233", "FILLER_145_3237", "FILLER_146_2725", "FILLER_146_2729",
  "FILLER_146_2733", "FILLER_146_2740", "FILLER_146_2863", "FILLER_146_2871", "FILLER_146_2873", "FILLER_146_2919",
  "FILLER_146_2927", "FILLER_146_2928", "FILLER_146_2932", "FILLER_146_2934", "FILLER_146_2981", "FILLER_146_2985",
  "FILLER_146_2989", "FILLER_146_2993", "FILLER_146_2995", "FILLER_146_3294", "FILLER_146_3302", "FILLER_146_3303",
  "FILLER_146_3307", "FILLER_146_3309", "FILLER_147_2721", "FILLER_147_2723", "FILLER_147_2729", "FILLER_147_2733",
  "FILLER_147_2885", "FILLER_147_2887", "FILLER_147_2893", "FILLER_147_3231", "FILLER_147_3239", "FILLER_147_3240",
  "FILLER_147_3242", "FILLER_148_2746", "FILLER_148_2748", "FILLER_148_2754", "FILLER_148_2877", "FILLER_148_2885",
  "FILLER_148_2886", "FILLER_148_2986", "FILLER_148_2994", "FILLER_148_2995", "FILLER_148_2999", "FILLER_148_3001",
  "FILLER_148_3010", "FILLER_148_3018", "FILLER_148_3107", "FILLER_149_1906", "FILLER_149_1914", "FILLER_149_2764",
  "FILLER_149_2768", "FILLER_149_2770", "FILLER_149_2772", "FILLER_149_2813", "FILLER_149_2821", "FILLER_149_2822",
  "FILLER_149_2826", "FILLER_149_2828", "FILLER_149_2837", "FILLER_149_2841", "FILLER_149_2845", "FILLER_149_2851",
  "FILLER_149_2853", "FILLER_149_2861", "FILLER_149_2862", "FILLER_149_2866", "FILLER_149_2868", "FILLER_149_2869",
  "FILLER_149_2877", "FILLER_149_2878", "FILLER_149_2882", "FILLER_149_2884", "FILLER_149_2899", "FILLER_149_2907",
  "FILLER_149_2908", "FILLER_149_2912", "FILLER_149_2914", "FILLER_149_2923", "FILLER_149_2931", "FILLER_149_2934",
  "FILLER_149_2938", "FILLER_149_2965", "FILLER_149_2973", "FILLER_149_2974", "FILLER_149_2978", "FILLER_149_2980",
  "FILLER_149_3030", "FILLER_149_3094", "FILLER_149_3223", "FILLER_149_3227", "FILLER_149_3229", "FILLER_149_3231",
  "FILLER_150_1753", "FILLER_150_2804", "FILLER_150_2808", "FILLER_150_2812", "FILLER_150_2816", "FILLER_150_2818",
  "FILLER_150_2907", "FILLER_150_2915", "FILLER_150_2920", "FILLER_150_2923", "FILLER_150_2924", "FILLER_150_2931",
  "FILLER_150_3120", "FILLER_150_3124", "FILLER_150_3128", "FILLER_150_3132", "FILLER_150_3183", "FILLER_150_3191",
  "FILLER_150_3193", "FILLER_151_2827", "FILLER_151_2835", "FILLER_152_0", "FILLER_152_2807", "FILLER_152_2809",
  "FILLER_152_2815", "FILLER_152_2941", "FILLER_152_2945", "FILLER_152_2947", "FILLER_152_2949", "FILLER_153_2856",
  "FILLER_153_2864", "FILLER_154_2940", "FILLER_154_2948", "FILLER_154_2956", "FILLER_154_2959", "FILLER_154_2963",
  "FILLER_154_3162", "FILLER_154_3170", "FILLER_154_3171", "FILLER_154_3173", "FILLER_155_2822", "FILLER_155_2826",
  "FILLER_155_2830", "FILLER_155_2837", "FILLER_155_2838", "FILLER_155_2846", "FILLER_155_2847", "FILLER_155_2851",
  "FILLER_155_2853", "FILLER_155_2896", "FILLER_155_2900", "FILLER_155_2902", "FILLER_155_2904", "FILLER_155_2912",
  "FILLER_155_2920", "FILLER_155_3160", "FILLER_155_3162", "FILLER_155_3168", "FILLER_155_3172", "FILLER_156_3185",
  "FILLER_156_3189", "FILLER_156_3191", "FILLER_156_3193", "FILLER_158_2884", "FILLER_158_2892", "FILLER_158_2893",
  "FILLER_158_2897", "FILLER_158_2899", "FILLER_158_3132", "FILLER_158_3140", "FILLER_158_3148", "FILLER_158_3151",
  "FILLER_158_3155", "FILLER_158_3212", "FILLER_158_3220", "FILLER_158_3222", "FILLER_159_2844", "FILLER_159_2848",
  "FILLER_159_2852", "FILLER_159_2856", "FILLER_159_2909", "FILLER_159_2917", "FILLER_159_3129", "FILLER_159_3137",
  "FILLER_160_2843", "FILLER_160_3139", "FILLER_160_3147", "FILLER_160_3148", "FILLER_160_3152", "FILLER_160_3154",
  "FILLER_160_3231", "FILLER_160_3235", "FILLER_160_3239", "FILLER_160_3245", "FILLER_161_2849", "FILLER_161_2857",
  "FILLER_161_2909", "FILLER_161_2917", "FILLER_161_2920", "FILLER_161_2924", "FILLER_161_2949", "FILLER_162_2859",
  "FILLER_162_2863", "FILLER_162_2867", "FILLER_162_2871", "FILLER_162_2949", "FILLER_162_2957", "FILLER_162_2958",
  "FILLER_162_2962", "FILLER_162_2964", "FILLER_163_2877", "FILLER_163_2885", "FILLER_163_2886", "FILLER_163_2890",
  "FILLER_163_2892", "FILLER_164_2971", "FILLER_164_3003", "FILLER_164_3007", "FILLER_164_3011", "FILLER_164_3015",
  "FILLER_165_2920", "FILLER_165_2922", "FILLER_165_2928", "FILLER_165_2930", "FILLER_165_2966", "FILLER_165_2974",
  "FILLER_165_2982", "FILLER_165_2983", "FILLER_165_2987", "FILLER_165_2989", "FILLER_165_3162", "FILLER_165_3170",
  "FILLER_165_3171", "FILLER_165_3178", "FILLER_165_3179", "FILLER_165_3186", "FILLER_165_3192", "FILLER_166_2938",
  "FILLER_166_2946", "FILLER_166_3078", "FILLER_166_3086", "FILLER_166_3088", "FILLER_166_3092", "FILLER_166_3110",
  "FILLER_166_3118", "FILLER_166_3123", "FILLER_166_3125", "FILLER_166_3216", "FILLER_166_3232", "FILLER_166_3240",
  "FILLER_166_3241", "FILLER_166_3245", "FILLER_166_3247", "FILLER_167_3006", "FILLER_167_3008", "FILLER_167_3014",
  "FILLER_167_3018", "FILLER_167_3139", "FILLER_167_3147", "FILLER_167_3155", "FILLER_167_3160", "FILLER_167_3162",
  "FILLER_168_2802", "FILLER_168_2806", "FILLER_168_2810", "FILLER_168_2815", "FILLER_168_2817", "FILLER_168_2858",
  "FILLER_168_2866", "FILLER_168_2868", "FILLER_168_2874", "FILLER_168_2882", "FILLER_168_2890", "FILLER_168_2891",
  "FILLER_168_2895", "FILLER_168_2897", "FILLER_168_2960", "FILLER_168_2968", "FILLER_168_2973", "FILLER_168_2975",
  "FILLER_168_2976", "FILLER_168_2984", "FILLER_168_2985", "FILLER_168_2989", "FILLER_168_2991", "FILLER_168_3113",
  "FILLER_168_3121", "FILLER_168_3122", "FILLER_168_3126", "FILLER_168_3128", "FILLER_168_3180", "FILLER_168_3182",
  "FILLER_168_3188", "FILLER_168_3191", "FILLER_168_3195", "FILLER_169_2810", "FILLER_169_2818", "FILLER_169_2819",
  "FILLER_169_2823", "FILLER_169_2825", "FILLER_169_2834", "FILLER_169_2838", "FILLER_169_2842", "FILLER_169_2846",
  "FILLER_169_3079", "FILLER_169_3127", "FILLER_169_3135", "FILLER_169_3137", "FILLER_170_2783", "FILLER_170_2791",
  "FILLER_170_2793", "FILLER_170_3061", "FILLER_170_3069", "FILLER_170_3070", "FILLER_170_3074", "FILLER_170_3076",
  "FILLER_170_3077", "FILLER_170_3085", "FILLER_170_3093", "FILLER_170_3094", "FILLER_170_3101", "FILLER_170_3102",
  "FILLER_170_3104", "FILLER_170_3109", "FILLER_170_3114", "FILLER_170_3116", "FILLER_170_3157", "FILLER_171_2814",
  "FILLER_171_2838", "FILLER_171_2846", "FILLER_171_2851", "FILLER_171_2853", "FILLER_171_2890", "FILLER_171_2952",
  "FILLER_171_2960", "FILLER_171_2975", "FILLER_171_2983", "FILLER_171_2984", "FILLER_171_2988", "FILLER_171_2990",
  "FILLER_171_3044", "FILLER_171_3052", "FILLER_171_3056", "FILLER_171_3060", "FILLER_171_3065", "FILLER_171_3067",
  "FILLER_171_3076", "FILLER_171_3084", "FILLER_171_3086", "FILLER_171_3090", "FILLER_171_3100", "FILLER_171_3104",
  "FILLER_171_3108", "FILLER_171_3113", "FILLER_171_3115", "FILLER_171_3124", "FILLER_171_3132", "FILLER_172_2811",
  "FILLER_172_2961", "FILLER_172_2969", "FILLER_172_2972", "FILLER_172_2976", "FILLER_172_2977", "FILLER_172_2985",
  "FILLER_172_2986", "FILLER_172_2988", "FILLER_172_3044", "FILLER_172_3046", "FILLER_172_3052", "FILLER_172_3099",
  "FILLER_172_3107", "FILLER_172_3109", "FILLER_172_3115", "FILLER_172_3117", "FILLER_172_3121", "FILLER_172_3129",
  "FILLER_172_3130", "FILLER_172_3134", "FILLER_172_3136", "FILLER_174_2769", "FILLER_174_2773", "FILLER_174_2775",
  "FILLER_174_2777", "FILLER_174_2785", "FILLER_174_2793", "FILLER_174_2798", "FILLER_174_2800", "FILLER_175_2784",
  "FILLER_175_2788", "FILLER_175_2792", "FILLER_175_2798", "FILLER_175_2904", "FILLER_175_2971", "FILLER_175_2979",
  "FILLER_175_2983", "FILLER_176_2811", "FILLER_176_2819", "FILLER_176_2820", "FILLER_176_2824", "FILLER_176_2826",
  "FILLER_176_2924", "FILLER_176_2932", "FILLER_176_2934", "FILLER_176_2938", "FILLER_177_2781", "FILLER_177_2785",
  "FILLER_177_2789", "FILLER_177_2793", "FILLER_177_3068", "FILLER_177_3100", "FILLER_177_3108", "FILLER_177_3109",
  "FILLER_177_3113", "FILLER_177_3115", "FILLER_177_3116", "FILLER_177_3124", "FILLER_177_3128", "FILLER_177_3132",
  "FILLER_177_3139", "FILLER_177_3140", "FILLER_177_3148", "FILLER_177_3152", "FILLER_177_3156", "FILLER_177_3162",
  "FILLER_178_3050", "FILLER_178_3058", "FILLER_178_3059", "FILLER_178_3063", "FILLER_178_3065", "FILLER_178_3265",
  "FILLER_178_3273", "FILLER_178_3276", "FILLER_178_3280", "FILLER_178_3289", "FILLER_178_3297", "FILLER_178_3300",
  "FILLER_178_3304", "FILLER_179_2754", "FILLER_179_2758", "FILLER_179_2760", "FILLER_179_2762", "FILLER_179_2766",
  "FILLER_179_2768", "FILLER_179_3275", "FILLER_180_2785", "FILLER_180_2793", "FILLER_182_2830", "FILLER_182_2834",
  "FILLER_182_2838", "FILLER_182_2842", "FILLER_182_3137", "FILLER_182_3145", "FILLER_182_3148", "FILLER_182_3152",
  "FILLER_182_3153", "FILLER_182_3233", "FILLER_182_3241", "FILLER_183_1446", "FILLER_183_1448", "FILLER_183_1454",
  "FILLER_183_1456", "FILLER_183_3135", "FILLER_183_3139", "FILLER_183_3143", "FILLER_183_3148", "FILLER_183_3150",
  "FILLER_183_3213", "FILLER_183_3221", "FILLER_183_3222", "FILLER_183_3224", "FILLER_183_3267", "FILLER_183_3275",
  "FILLER_184_3265", "FILLER_185_3199", "FILLER_185_3203", "FILLER_185_3207", "FILLER_185_3211", "FILLER_185_3213",
  "FILLER_185_3249", "FILLER_185_3257", "FILLER_185_3258", "FILLER_185_3262", "FILLER_185_3264", "FILLER_185_3289",
  "FILLER_185_3291", "FILLER_185_3297", "FILLER_185_3301", "FILLER_187_3226", "FILLER_187_3234", "FILLER_187_3235",
  "FILLER_187_3239", "FILLER_187_3241", "FILLER_191_3247", "FILLER_191_3255", "FILLER_191_3256", "FILLER_191_3260",
  "FILLER_191_3262", "FILLER_191_3271", "FILLER_191_3279", "FILLER_191_3281", "FILLER_191_3285", "FILLER_195_3247",
  "FILLER_195_3255", "FILLER_195_3256", "FILLER_195_3258", "FILLER_198_3252", "FILLER_198_3260", "FILLER_198_3263",
  "FILLER_198_3267", "FILLER_1_3342", "FILLER_1_3350", "FILLER_1_3352", "FILLER_1_3356", "FILLER_200_3248",
  "FILLER_200_3252", "FILLER_200_3256", "FILLER_200_3262", "FILLER_202_3229", "FILLER_202_3237", "FILLER_202_3239",
  "FILLER_202_3243", "FILLER_203_3172", "FILLER_204_2705", "FILLER_204_2709", "FILLER_204_2713", "FILLER_204_2720",
  "FILLER_204_3228", "FILLER_204_3236", "FILLER_204_3238", "FILLER_204_3242", "FILLER_205_2701", "FILLER_205_2709",
  "FILLER_205_2711", "FILLER_205_2717", "FILLER_205_2720", "FILLER_205_2724", "FILLER_205_3167", "FILLER_205_3175",
  "FILLER_205_3178", "FILLER_208_1656", "FILLER_208_1660", "FILLER_208_1664", "FILLER_208_1670", "FILLER_208_1704",
  "FILLER_208_1706", "FILLER_208_1712", "FILLER_208_1714", "FILLER_208_2692", "FILLER_208_2696", "FILLER_208_2698",
  "FILLER_208_2700", "FILLER_208_2708", "FILLER_208_2716", "FILLER_208_2721", "FILLER_208_2723", "FILLER_208_2724",
  "FILLER_209_1629", "FILLER_209_1631", "FILLER_209_1637", "FILLER_209_1639", "FILLER_209_2809", "FILLER_209_2817",
  "FILLER_209_3101", "FILLER_209_3109", "FILLER_209_3110", "FILLER_209_3114", "FILLER_209_3116", "FILLER_210_1640",
  "FILLER_210_1644", "FILLER_210_1646", "FILLER_210_1648", "FILLER_210_1652", "FILLER_210_1654", "FILLER_210_2754",
  "FILLER_210_2762", "FILLER_210_2766", "FILLER_210_2791", "FILLER_210_2795", "FILLER_210_2797", "FILLER_210_2799",
  "FILLER_210_2803", "FILLER_210_2805", "FILLER_211_1608", "FILLER_211_1616", "FILLER_211_1618", "FILLER_211_1622",
  "FILLER_211_1752", "FILLER_211_2730", "FILLER_211_2738", "FILLER_211_2739", "FILLER_211_2741", "FILLER_211_2760",
  "FILLER_211_2768", "FILLER_211_2769", "FILLER_211_2773", "FILLER_211_2775", "FILLER_211_2800", "FILLER_211_2808",
  "FILLER_211_2852", "FILLER_211_2856", "FILLER_211_2860", "FILLER_211_2864", "FILLER_211_2866", "FILLER_211_3102",
  "FILLER_212_1668", "FILLER_212_1676", "FILLER_212_2695", "FILLER_212_2703", "FILLER_213_1619", "FILLER_213_1623",
  "FILLER_213_1624", "FILLER_213_1627", "FILLER_213_1631", "FILLER_213_2779", "FILLER_213_2783", "FILLER_213_2785",
  "FILLER_213_2787", "FILLER_213_2795", "FILLER_213_2803", "FILLER_213_2811", "FILLER_214_1700", "FILLER_214_1702",
  "FILLER_214_1708", "FILLER_214_1710", "FILLER_214_2695", "FILLER_214_2703", "FILLER_214_2707", "FILLER_214_2756",
  "FILLER_214_2764", "FILLER_214_2766", "FILLER_214_2770", "FILLER_214_2780", "FILLER_214_2788", "FILLER_214_2792",
  "FILLER_214_2794", "FILLER_214_2796", "FILLER_214_2804", "FILLER_214_2812", "FILLER_215_2700", "FILLER_215_2708",
  "FILLER_215_2716", "FILLER_215_2720", "FILLER_215_2724", "FILLER_215_2730", "FILLER_215_2844", "FILLER_215_2852",
  "FILLER_215_2856", "FILLER_215_2860", "FILLER_215_2864", "FILLER_215_2919", "FILLER_215_2923", "FILLER_215_2925",
  "FILLER_215_2927", "FILLER_215_2935", "FILLER_216_1600", "FILLER_216_1608", "FILLER_216_2886", "FILLER_216_2894",
  "FILLER_216_2895", "FILLER_216_2899", "FILLER_216_2901", "FILLER_216_2902", "FILLER_217_1633", "FILLER_217_2683",
  "FILLER_217_2730", "FILLER_217_2738", "FILLER_217_2739", "FILLER_217_2759", "FILLER_217_2763", "FILLER_217_2765",
  "FILLER_217_2767", "FILLER_217_2775", "FILLER_217_2779", "FILLER_217_2783", "FILLER_217_2789", "FILLER_217_2833",
  "FILLER_217_2841", "FILLER_217_2842", "FILLER_217_2846", "FILLER_217_2850", "FILLER_217_2852", "FILLER_217_2854",
  "FILLER_217_2906", "FILLER_217_2910", "FILLER_217_2914", "FILLER_217_2919", "FILLER_217_2921", "FILLER_218_2708",
  "FILLER_218_2716", "FILLER_218_2901", "FILLER_218_2905", "FILLER_218_2909", "FILLER_218_2913", "FILLER_218_2915",
  "FILLER_218_2941", "FILLER_218_2949", "FILLER_218_2950", "FILLER_218_2954", "FILLER_218_2956", "FILLER_219_2724",
  "FILLER_219_2728", "FILLER_219_2732", "FILLER_219_2738", "FILLER_219_2756", "FILLER_219_2764", "FILLER_219_2766",
  "FILLER_219_2802", "FILLER_219_2810", "FILLER_219_2814", "FILLER_219_2818", "FILLER_219_2822", "FILLER_219_2933",
  "FILLER_219_2937", "FILLER_219_2939", "FILLER_219_2941", "FILLER_219_2948", "FILLER_220_1110", "FILLER_220_1607",
  "FILLER_220_1615", "FILLER_220_2745", "FILLER_220_2753", "FILLER_220_2792", "FILLER_220_2800", "FILLER_220_2804",
  "FILLER_220_2808", "FILLER_220_2812", "FILLER_220_3016", "FILLER_220_3018", "FILLER_220_3024", "FILLER_220_3028",
  "FILLER_220_3032", "FILLER_221_2742", "FILLER_221_2750", "FILLER_221_2754", "FILLER_221_2756", "FILLER_221_2758",
  "FILLER_221_2779", "FILLER_221_2787", "FILLER_221_2788", "FILLER_221_2795", "FILLER_221_2803", "FILLER_221_2804",
  "FILLER_221_2808", "FILLER_221_2810", "FILLER_222_2802", "FILLER_222_2810", "FILLER_222_2811", "FILLER_222_2818",
  "FILLER_222_2819", "FILLER_222_2826", "FILLER_222_2830", "FILLER_223_2739", "FILLER_223_2747", "FILLER_223_2749",
  "FILLER_223_2816", "FILLER_223_2824", "FILLER_223_2828", "FILLER_223_2830", "FILLER_223_2832", "FILLER_223_2907",
  "FILLER_223_2915", "FILLER_223_2916", "FILLER_223_2920", "FILLER_223_2922", "FILLER_223_2923", "FILLER_223_2931",
  "FILLER_223_2933", "FILLER_223_2939", "FILLER_223_2942", "FILLER_223_2946", "FILLER_223_2947", "FILLER_223_2955",
  "FILLER_223_2994", "FILLER_223_3002", "FILLER_223_3006", "FILLER_223_3008", "FILLER_223_3010", "FILLER_223_3018",
  "FILLER_224_2760", "FILLER_224_2768", "FILLER_225_2769", "FILLER_225_2773", "FILLER_225_2777", "FILLER_225_2781",
  "FILLER_225_2828", "FILLER_225_2836", "FILLER_225_2998", "FILLER_225_3006", "FILLER_225_3007", "FILLER_225_3011",
  "FILLER_225_3013", "FILLER_226_2814", "FILLER_226_2818", "FILLER_226_2822", "FILLER_226_2828", "FILLER_226_2894",
  "FILLER_226_2898", "FILLER_226_2902", "FILLER_226_2908", "FILLER_226_2910", "FILLER_226_2926", "FILLER_226_2930",
  "FILLER_226_2934", "FILLER_226_2938", "FILLER_226_2944", "FILLER_226_2948", "FILLER_226_2952", "FILLER_226_2957",
  "FILLER_226_2959", "FILLER_226_2960", "FILLER_226_2968", "FILLER_226_2976", "FILLER_226_3014", "FILLER_226_3022",
  "FILLER_226_3023", "FILLER_226_3025", "FILLER_227_2753", "FILLER_227_2757", "FILLER_227_2761", "FILLER_227_2766",
  "FILLER_227_2768", "FILLER_227_2777", "FILLER_227_2785", "FILLER_227_2786", "FILLER_227_2793", "FILLER_227_2794",
  "FILLER_227_2798", "FILLER_227_2801", "FILLER_227_3001", "FILLER_227_3009", "FILLER_228_2745", "FILLER_228_2753",
  "FILLER_228_2757", "FILLER_228_2877", "FILLER_228_2885", "FILLER_228_2957", "FILLER_228_2965", "FILLER_228_2973",
  "FILLER_229_2722", "FILLER_229_2726", "FILLER_229_2730", "FILLER_229_2734", "FILLER_229_2736", "FILLER_229_2776",
  "FILLER_229_2784", "FILLER_229_2816", "FILLER_229_2824", "FILLER_229_2829", "FILLER_229_2831", "FILLER_229_2935",
  "FILLER_229_2939", "FILLER_229_2943", "FILLER_229_2949", "FILLER_229_2984", "FILLER_229_2992", "FILLER_229_3000",
  "FILLER_229_3001", "FILLER_229_3005", "FILLER_229_3007", "FILLER_230_2711", "FILLER_230_2715", "FILLER_230_2719",
  "FILLER_230_2723", "FILLER_230_2885", "FILLER_231_2723", "FILLER_231_2731", "FILLER_231_2739", "FILLER_231_2743",
  "FILLER_231_2744", "FILLER_232_2757", "FILLER_232_2765", "FILLER_232_2767", "FILLER_232_2771", "FILLER_232_2773",
  "FILLER_232_2781", "FILLER_232_2783", "FILLER_232_2787", "FILLER_232_2821", "FILLER_232_2825", "FILLER_232_2829",
  "FILLER_232_2836", "FILLER_233_2783", "FILLER_233_2799", "FILLER_233_2803", "FILLER_233_2807", "FILLER_233_2811",
  "FILLER_233_2813", "FILLER_233_2865", "FILLER_233_2867", "FILLER_233_2873", "FILLER_233_2884", "FILLER_233_2892",
  "FILLER_233_2894", "FILLER_233_2898", "FILLER_234_2890", "FILLER_234_2894", "FILLER_234_2896", "FILLER_234_2898",
  "FILLER_234_2905", "FILLER_235_2814", "FILLER_235_2822", "FILLER_235_2830", "FILLER_235_2836", "FILLER_235_2844",
  "FILLER_235_2845", "FILLER_235_2849", "FILLER_235_2851", "FILLER_235_2860", "FILLER_235_2907", "FILLER_236_2731",
  "FILLER_236_2739", "FILLER_236_2747", "FILLER_236_2748", "FILLER_236_2752", "FILLER_236_2754", "FILLER_236_2771",
  "FILLER_236_2773", "FILLER_236_2779", "FILLER_236_2782", "FILLER_236_2786", "FILLER_236_2787", "FILLER_236_2795",
  "FILLER_236_2796", "FILLER_236_2800", "FILLER_236_2802", "FILLER_237_2893", "FILLER_237_2901", "FILLER_237_2906",
  "FILLER_237_2908", "FILLER_238_2830", "FILLER_238_2870", "FILLER_238_2878", "FILLER_238_2880", "FILLER_238_2884",
  "FILLER_238_3905", "FILLER_238_3913", "FILLER_238_3914", "FILLER_239_2864", "FILLER_239_2868", "FILLER_239_2870",
  "FILLER_239_2872", "FILLER_239_2879", "FILLER_240_2828", "FILLER_240_2836", "FILLER_240_2837", "FILLER_240_2841",
  "FILLER_240_2843", "FILLER_241_2822", "FILLER_241_2830", "FILLER_241_2834", "FILLER_241_3939", "FILLER_241_3947",
  "FILLER_241_3949", "FILLER_241_3953", "FILLER_244_3189", "FILLER_244_3197", "FILLER_244_3198", "FILLER_245_3188",
  "FILLER_245_3196", "FILLER_245_3197", "FILLER_245_3201", "FILLER_245_3203", "FILLER_266_1686", "FILLER_418_3255",
  "FILLER_418_3259", "FILLER_418_3263", "FILLER_418_3269", "FILLER_418_3959", "FILLER_418_3967", "FILLER_418_3971",
]
# end of the except list

[[fault]]
patch = "tests/cases/faults/final_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/final_delay_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/upper_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/short_refusal.patch"
fails = "bench"
[[rebuilt]]
committed = "views/pcec.lef"
built = "build/pcec/views/pcec.lef"

[[rebuilt]]
committed = "views/pcec_slow_1p08V_125C.lib"
built = "build/pcec/views/pcec_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/pcec_typ_1p20V_25C.lib"
built = "build/pcec/views/pcec_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/pcec_fast_1p32V_m40C.lib"
built = "build/pcec/views/pcec_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/pcec_shift_slow_1p08V_125C.lib"
built = "build/pcec/views/pcec_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/pcec_shift_typ_1p20V_25C.lib"
built = "build/pcec/views/pcec_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/pcec_shift_fast_1p32V_m40C.lib"
built = "build/pcec/views/pcec_shift_fast_1p32V_m40C.lib"
