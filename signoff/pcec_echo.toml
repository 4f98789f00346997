# pcec sign-off configuration of release 1.5: the functional ECO of release
# 1.5 on the layout of release 1.4 (eco/1.5, make eco-function-15), then a
# hold ECO for the crossings that it adds (make hold-15). Its RTL is rtl/
# itself.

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
# rising edge of its clock at the block's registers, counted as the other
# port budgets are (doc/interface.rst, Test mode)
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["capture"]
input_ns = [20.0, 30.0]

# presetn clears apb_up, and the clk side's copy of it comes back as the
# echo that sets it again, so presetn reaches the clk domain only as a flop
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_up", "u_apb_regs.u_cdc.u_apb_reset_sync.q"]
reason = "the APB side's up flag, which presetn clears and the echo of the clk side's copy sets again, and that copy, each through a two-flop synchronizer"

# The synthesized netlist is that of release 1.4 with the cones and the
# three registers that the functional ECO of release 1.5 changes and adds
# (make eco-function-15). The rtl check compares the final netlist with
# rtl/ itself.
[files]
synth = "build/eco15/netlist/pcec.v"
def = "build/hold15/final/pcec.def"
gds = "build/hold15/final/pcec.gds"

# Against release 1.4, only the cones and registers of the functional ECO,
# the delay cells of the hold ECO and the fill cells around them change (make
# frozen-table-15 lists them from the two DEFs)
[frozen]
start = "build/hold/final/pcec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the logic of the functional ECO's registers (eco/1.5/registers.txt) that replaced the old, the three registers that it adds on the pclk clock tree and in scan chain of u_apb_regs.status_request, the delay cells before new crossing endpoints, and the fill cells removed under them or added beside them (build/hold15/changed_cells.txt, build/hold15/hold_eco.rpt)"
# except list: written by make frozen-table from the ECO's changed cells
except = [
  "FILLER_0_3114", "FILLER_0_3116", "FILLER_0_3122", "FILLER_0_3124", "FILLER_0_3130", "FILLER_0_3132",
  "FILLER_0_3138", "FILLER_0_3140", "FILLER_0_3146", "FILLER_0_3148", "FILLER_0_3154", "FILLER_0_3156",
  "FILLER_0_3162", "FILLER_0_3164", "FILLER_0_3170", "FILLER_0_3172", "FILLER_0_3178", "FILLER_0_3180",
  "FILLER_0_3186", "FILLER_0_3188", "FILLER_0_3190", "FILLER_0_3254", "FILLER_0_3258", "FILLER_0_3260",
  "FILLER_0_3262", "FILLER_0_3268", "FILLER_0_3270", "FILLER_0_3590", "FILLER_0_3592", "FILLER_0_3598",
  "FILLER_0_3600", "FILLER_0_3606", "FILLER_0_3608", "FILLER_0_3614", "FILLER_0_3616", "FILLER_0_3622",
  "FILLER_0_3624", "FILLER_0_3630", "FILLER_0_3632", "FILLER_0_3638", "FILLER_0_3640", "FILLER_0_3646",
  "FILLER_0_3648", "FILLER_0_3654", "FILLER_0_3656", "FILLER_0_3662", "FILLER_0_3664", "FILLER_0_3674",
  "FILLER_0_3678", "FILLER_0_3680", "FILLER_0_3682", "FILLER_0_3688", "FILLER_0_3690", "FILLER_0_3696",
  "FILLER_0_3698", "FILLER_0_3704", "FILLER_0_3706", "FILLER_0_3712", "FILLER_0_3714", "FILLER_0_3720",
  "FILLER_0_3722", "FILLER_0_3728", "FILLER_0_3730", "FILLER_0_3734", "FILLER_0_3814", "FILLER_0_3816",
  "FILLER_0_3822", "FILLER_0_3824", "FILLER_0_3830", "FILLER_0_3832", "FILLER_0_3838", "FILLER_0_3840",
  "FILLER_0_3846", "FILLER_0_3848", "FILLER_0_3854", "FILLER_0_3856", "FILLER_0_3862", "FILLER_0_3864",
  "FILLER_0_3870", "FILLER_0_3872", "FILLER_0_3878", "FILLER_0_3880", "FILLER_0_3886", "FILLER_0_3888",
  "FILLER_0_3894", "FILLER_0_3896", "FILLER_0_3902", "FILLER_0_3904", "FILLER_0_3910", "FILLER_0_3912",
  "FILLER_0_3918", "FILLER_0_3920", "FILLER_0_3926", "FILLER_0_3928", "FILLER_0_3934", "FILLER_0_3936",
  "FILLER_0_3942", "FILLER_0_3944", "FILLER_0_3950", "FILLER_0_3952", "FILLER_0_3958", "FILLER_0_3960",
  "FILLER_0_3966", "FILLER_0_3968", "FILLER_0_3974", "FILLER_0_3976", "FILLER_0_3982", "FILLER_0_3984",
  "FILLER_0_3990", "FILLER_0_3992", "FILLER_0_3998", "FILLER_0_4000", "FILLER_0_4006", "FILLER_0_4008",
  "FILLER_0_4014", "FILLER_0_4016", "FILLER_0_4022", "FILLER_0_4024", "FILLER_0_4030", "FILLER_0_4032",
  "FILLER_0_4038", "FILLER_0_4040", "FILLER_0_4046", "FILLER_0_4048", "FILLER_0_4054", "FILLER_0_4056",
  "FILLER_0_4062", "FILLER_0_4064", "FILLER_0_4070", "FILLER_0_4072", "FILLER_0_4078", "FILLER_0_4080",
  "FILLER_0_4086", "FILLER_0_4088", "FILLER_0_4094", "FILLER_0_4096", "FILLER_0_4102", "FILLER_0_4104",
  "FILLER_0_4110", "FILLER_0_4112", "FILLER_0_4118", "FILLER_0_4120", "FILLER_0_4126", "FILLER_0_4128",
  "FILLER_0_4134", "FILLER_0_4136", "FILLER_0_4142", "FILLER_0_4144", "FILLER_0_4150", "FILLER_0_4152",
  "FILLER_0_4158", "FILLER_0_4160", "FILLER_0_4166", "FILLER_0_4168", "FILLER_0_4174", "FILLER_0_4176",
  "FILLER_0_4182", "FILLER_0_4184", "FILLER_0_4190", "FILLER_0_4192", "FILLER_0_4198", "FILLER_0_4200",
  "FILLER_0_4206", "FILLER_0_4208", "FILLER_0_4210", "FILLER_107_3317", "FILLER_107_3321", "FILLER_107_3325",
  "FILLER_107_3329", "FILLER_107_3333", "FILLER_108_3282", "FILLER_108_3286", "FILLER_108_3290", "FILLER_108_3294",
  "FILLER_108_3298", "FILLER_110_2815", "FILLER_110_2817", "FILLER_110_3139", "FILLER_110_3141", "FILLER_110_3147",
  "FILLER_110_3149", "FILLER_110_3155", "FILLER_110_3157", "FILLER_110_3163", "FILLER_110_3165", "FILLER_110_3171",
  "FILLER_110_3173", "FILLER_112_2814", "FILLER_112_2815", "FILLER_112_2822", "FILLER_112_3043", "FILLER_112_3047",
  "FILLER_112_3049", "FILLER_112_3050", "FILLER_112_3051", "FILLER_112_3058", "FILLER_112_3059", "FILLER_113_3103",
  "FILLER_113_3104", "FILLER_113_3262", "FILLER_113_3264", "FILLER_113_3265", "FILLER_113_3369", "FILLER_113_3370",
  "FILLER_113_3377", "FILLER_113_3378", "FILLER_113_3380", "FILLER_114_3068", "FILLER_114_3072", "FILLER_114_3370",
  "FILLER_114_3374", "FILLER_114_3376", "FILLER_114_3378", "FILLER_114_3404", "FILLER_114_3406", "FILLER_114_3407",
  "FILLER_114_3412", "FILLER_114_3415", "FILLER_114_3416", "FILLER_114_3417", "FILLER_115_2920", "FILLER_115_2924",
  "FILLER_115_2926", "FILLER_115_2927", "FILLER_115_2959", "FILLER_115_2963", "FILLER_115_2964", "FILLER_115_2967",
  "FILLER_115_2972", "FILLER_115_2975", "FILLER_115_2976", "FILLER_115_2978", "FILLER_116_3040", "FILLER_116_3042",
  "FILLER_116_3043", "FILLER_116_3048", "FILLER_116_3051", "FILLER_116_3055", "FILLER_117_3047", "FILLER_117_3049",
  "FILLER_117_3055", "FILLER_117_3057", "FILLER_117_3063", "FILLER_117_3065", "FILLER_117_3067", "FILLER_117_3091",
  "FILLER_117_3095", "FILLER_117_3097", "FILLER_117_3099", "FILLER_117_3103", "FILLER_118_2924", "FILLER_118_2928",
  "FILLER_118_2930", "FILLER_118_2931", "FILLER_118_2932", "FILLER_118_2939", "FILLER_118_2940", "FILLER_118_2942",
  "FILLER_118_2956", "FILLER_118_2960", "FILLER_118_2962", "FILLER_118_2963", "FILLER_118_2964", "FILLER_118_2971",
  "FILLER_118_2972", "FILLER_118_2979", "FILLER_118_2980", "FILLER_118_2987", "FILLER_118_2988", "FILLER_118_2990",
  "FILLER_118_3395", "FILLER_118_3399", "FILLER_118_3401", "FILLER_118_3402", "FILLER_118_3403", "FILLER_118_3404",
  "FILLER_119_3399", "FILLER_119_3401", "FILLER_119_3407", "FILLER_119_3409", "FILLER_119_3415", "FILLER_119_3417",
  "FILLER_119_3423", "FILLER_119_3425", "FILLER_119_3431", "FILLER_119_3433", "FILLER_119_3437", "FILLER_120_2992",
  "FILLER_120_2996", "FILLER_120_2998", "FILLER_120_3000", "FILLER_120_3006", "FILLER_120_3008", "FILLER_120_3014",
  "FILLER_120_3016", "FILLER_120_3022", "FILLER_120_3024", "FILLER_120_3028", "FILLER_120_3096", "FILLER_120_3097",
  "FILLER_120_3098", "FILLER_120_3300", "FILLER_120_3304", "FILLER_120_3306", "FILLER_120_3307", "FILLER_120_3308",
  "FILLER_120_3315", "FILLER_120_3316", "FILLER_120_3320", "FILLER_120_3322", "FILLER_120_3408", "FILLER_120_3412",
  "FILLER_120_3414", "FILLER_120_3415", "FILLER_120_3416", "FILLER_120_3423", "FILLER_120_3424", "FILLER_120_3431",
  "FILLER_120_3432", "FILLER_120_3434", "FILLER_121_3048", "FILLER_121_3052", "FILLER_121_3054", "FILLER_121_3302",
  "FILLER_121_3306", "FILLER_121_3310", "FILLER_121_3314", "FILLER_121_3318", "FILLER_121_3322", "FILLER_123_3063",
  "FILLER_123_3067", "FILLER_123_3069", "FILLER_123_3070", "FILLER_123_3071", "FILLER_123_3078", "FILLER_123_3079",
  "FILLER_123_3081", "FILLER_123_3091", "FILLER_123_3093", "FILLER_123_3094", "FILLER_123_3095", "FILLER_123_3096",
  "FILLER_123_3313", "FILLER_123_3317", "FILLER_123_3319", "FILLER_123_3320", "FILLER_123_3321", "FILLER_123_3324",
  "FILLER_123_3325", "FILLER_123_3326", "FILLER_125_3034", "FILLER_125_3038", "FILLER_125_3040", "FILLER_125_3041",
  "FILLER_125_3042", "FILLER_125_3049", "FILLER_125_3050", "FILLER_125_3057", "FILLER_125_3058", "FILLER_125_3065",
  "FILLER_125_3066", "FILLER_125_3073", "FILLER_126_3101", "FILLER_126_3105", "FILLER_126_3107", "FILLER_126_3108",
  "FILLER_126_3109", "FILLER_126_3116", "FILLER_126_3117", "FILLER_126_3124", "FILLER_126_3125", "FILLER_126_3132",
  "FILLER_126_3329", "FILLER_126_3331", "FILLER_126_3332", "FILLER_126_3333", "FILLER_126_3359", "FILLER_126_3360",
  "FILLER_127_3078", "FILLER_127_3082", "FILLER_127_3084", "FILLER_127_3085", "FILLER_127_3086", "FILLER_127_3093",
  "FILLER_127_3094", "FILLER_127_3097", "FILLER_127_3098", "FILLER_127_3363", "FILLER_127_3367", "FILLER_127_3369",
  "FILLER_127_3370", "FILLER_127_3371", "FILLER_127_3378", "FILLER_127_3379", "FILLER_127_3382", "FILLER_127_3397",
  "FILLER_127_3401", "FILLER_127_3403", "FILLER_127_3404", "FILLER_127_3405", "FILLER_127_3408", "FILLER_127_3409",
  "FILLER_130_3415", "FILLER_130_3419", "FILLER_130_3420", "FILLER_130_3422", "FILLER_132_2757", "FILLER_132_2758",
  "FILLER_132_2761", "FILLER_132_3371", "FILLER_132_3372", "FILLER_132_3379", "FILLER_132_3380", "FILLER_132_3383",
  "FILLER_133_2951", "FILLER_133_2953", "FILLER_133_2954", "FILLER_133_2959", "FILLER_133_2962", "FILLER_133_2963",
  "FILLER_133_2965", "FILLER_133_2975", "FILLER_133_2977", "FILLER_133_2978", "FILLER_133_2979", "FILLER_133_2980",
  "FILLER_133_3410", "FILLER_133_3411", "FILLER_133_3412", "FILLER_134_2977", "FILLER_134_2979", "FILLER_134_2980",
  "FILLER_134_2985", "FILLER_134_2988", "FILLER_134_2989", "FILLER_134_2990", "FILLER_134_3292", "FILLER_134_3294",
  "FILLER_134_3295", "FILLER_134_3296", "FILLER_135_2803", "FILLER_135_2805", "FILLER_135_2806", "FILLER_135_2830",
  "FILLER_135_2834", "FILLER_135_2835", "FILLER_135_2838", "FILLER_135_2842", "FILLER_135_3286", "FILLER_135_3290",
  "FILLER_135_3292", "FILLER_135_3293", "FILLER_135_3294", "FILLER_135_3298", "FILLER_135_3300", "FILLER_136_2865",
  "FILLER_136_2867", "FILLER_136_2873", "FILLER_136_2875", "FILLER_136_2877", "FILLER_136_3321", "FILLER_136_3325",
  "FILLER_136_3327", "FILLER_136_3328", "FILLER_136_3329", "FILLER_136_3330", "FILLER_136_3367", "FILLER_136_3371",
  "FILLER_136_3407", "FILLER_136_3411", "FILLER_136_3413", "FILLER_136_3414", "FILLER_136_3415", "FILLER_136_3422",
  "FILLER_136_3423", "FILLER_136_3430", "FILLER_136_3431", "FILLER_136_3438", "FILLER_137_3307", "FILLER_137_3311",
  "FILLER_137_3313", "FILLER_137_3314", "FILLER_137_3315", "FILLER_137_3318", "FILLER_137_3319", "FILLER_138_2934",
  "FILLER_138_2936", "FILLER_138_2937", "FILLER_138_3281", "FILLER_138_3283", "FILLER_138_3284", "FILLER_138_3285",
  "FILLER_138_3286", "FILLER_139_3399", "FILLER_139_3400", "FILLER_140_2835", "FILLER_140_2837", "FILLER_140_2838",
  "FILLER_140_2889", "FILLER_140_2890", "FILLER_140_2897", "FILLER_140_3314", "FILLER_140_3318", "FILLER_140_3320",
  "FILLER_140_3321", "FILLER_140_3322", "FILLER_140_3329", "FILLER_140_3330", "FILLER_140_3333", "FILLER_140_3334",
  "FILLER_141_3259", "FILLER_141_3263", "FILLER_141_3264", "FILLER_141_3267", "FILLER_141_3272", "FILLER_141_3275",
  "FILLER_141_3279", "FILLER_141_3280", "FILLER_141_3281", "FILLER_141_3344", "FILLER_141_3348", "FILLER_141_3350",
  "FILLER_141_3352", "FILLER_141_3358", "FILLER_141_3360", "FILLER_141_3366", "FILLER_141_3377", "FILLER_141_3381",
  "FILLER_141_3382", "FILLER_141_3385", "FILLER_141_3390", "FILLER_141_3393", "FILLER_141_3398", "FILLER_141_3401",
  "FILLER_141_3406", "FILLER_141_3409", "FILLER_141_3410", "FILLER_141_3411", "FILLER_142_3374", "FILLER_142_3378",
  "FILLER_142_3380", "FILLER_142_3381", "FILLER_142_3382", "FILLER_142_3389", "FILLER_142_3390", "FILLER_142_3392",
  "FILLER_143_2732", "FILLER_143_2736", "FILLER_143_2738", "FILLER_143_2739", "FILLER_143_2740", "FILLER_143_2743",
  "FILLER_143_2744", "FILLER_143_2745", "FILLER_143_2771", "FILLER_143_2775", "FILLER_143_2777", "FILLER_143_2778",
  "FILLER_143_2779", "FILLER_143_2780", "FILLER_143_2934", "FILLER_143_2936", "FILLER_143_2937", "FILLER_144_2777",
  "FILLER_144_2778", "FILLER_144_2855", "FILLER_144_2859", "FILLER_144_2861", "FILLER_144_2862", "FILLER_144_2863",
  "FILLER_144_2870", "FILLER_144_2871", "FILLER_144_2878", "FILLER_144_2879", "FILLER_144_2886", "FILLER_144_2887",
  "FILLER_144_2894", "FILLER_144_2895", "FILLER_144_2902", "FILLER_144_2903", "FILLER_144_2910", "FILLER_144_2911",
  "FILLER_144_2913", "FILLER_144_2923", "FILLER_144_2925", "FILLER_144_2926", "FILLER_144_2931", "FILLER_144_2934",
  "FILLER_144_2939", "FILLER_144_2942", "FILLER_144_2947", "FILLER_144_2950", "FILLER_144_2951", "FILLER_145_3216",
  "FILLER_145_3218", "FILLER_145_3219", "FILLER_146_2740", "FILLER_146_2741", "FILLER_146_2748", "FILLER_146_2749",
  "FILLER_146_2752", "FILLER_146_2753", "FILLER_146_2928", "FILLER_146_2932", "FILLER_146_2934", "FILLER_146_2935",
  "FILLER_146_2936", "FILLER_146_2938", "FILLER_146_3303", "FILLER_146_3307", "FILLER_146_3309", "FILLER_146_3310",
  "FILLER_146_3311", "FILLER_146_3318", "FILLER_146_3319", "FILLER_146_3326", "FILLER_146_3327", "FILLER_146_3334",
  "FILLER_146_3335", "FILLER_146_3342", "FILLER_146_3343", "FILLER_146_3350", "FILLER_146_3351", "FILLER_146_3358",
  "FILLER_146_3359", "FILLER_146_3366", "FILLER_146_3367", "FILLER_146_3374", "FILLER_146_3375", "FILLER_146_3382",
  "FILLER_146_3383", "FILLER_146_3386", "FILLER_146_3387", "FILLER_146_3388", "FILLER_147_0", "FILLER_147_3240",
  "FILLER_147_3242", "FILLER_147_3243", "FILLER_147_3244", "FILLER_148_2995", "FILLER_148_2999", "FILLER_148_3001",
  "FILLER_148_3002", "FILLER_148_3003", "FILLER_148_3007", "FILLER_148_3009", "FILLER_149_2822", "FILLER_149_2826",
  "FILLER_149_2828", "FILLER_149_2829", "FILLER_149_2830", "FILLER_149_2837", "FILLER_149_2838", "FILLER_149_2841",
  "FILLER_149_2878", "FILLER_149_2882", "FILLER_149_2884", "FILLER_149_2885", "FILLER_149_2886", "FILLER_149_2889",
  "FILLER_149_2890", "FILLER_149_2908", "FILLER_149_2912", "FILLER_149_2914", "FILLER_149_2915", "FILLER_149_2916",
  "FILLER_149_2923", "FILLER_149_2924", "FILLER_149_2938", "FILLER_149_2939", "FILLER_149_2974", "FILLER_149_2978",
  "FILLER_149_2980", "FILLER_149_2981", "FILLER_149_2982", "FILLER_149_2989", "FILLER_149_2990", "FILLER_152_0",
  "FILLER_152_3212", "FILLER_154_2959", "FILLER_154_2963", "FILLER_154_2964", "FILLER_154_2967", "FILLER_154_2972",
  "FILLER_154_2975", "FILLER_154_2980", "FILLER_154_2983", "FILLER_154_2988", "FILLER_154_2991", "FILLER_154_2995",
  "FILLER_154_2996", "FILLER_154_3171", "FILLER_154_3173", "FILLER_154_3174", "FILLER_155_2847", "FILLER_155_2851",
  "FILLER_155_2853", "FILLER_155_2854", "FILLER_155_2855", "FILLER_155_2858", "FILLER_155_2859", "FILLER_155_2860",
  "FILLER_156_3207", "FILLER_156_3215", "FILLER_158_2893", "FILLER_158_2897", "FILLER_158_2899", "FILLER_158_2900",
  "FILLER_158_2901", "FILLER_158_2908", "FILLER_158_2909", "FILLER_158_2916", "FILLER_158_2917", "FILLER_158_2924",
  "FILLER_158_2925", "FILLER_158_2932", "FILLER_158_3151", "FILLER_158_3155", "FILLER_158_3156", "FILLER_158_3159",
  "FILLER_158_3164", "FILLER_158_3167", "FILLER_158_3172", "FILLER_158_3175", "FILLER_158_3180", "FILLER_158_3183",
  "FILLER_158_3188", "FILLER_158_3191", "FILLER_158_3196", "FILLER_158_3199", "FILLER_158_3204", "FILLER_158_3207",
  "FILLER_158_3212", "FILLER_158_3215", "FILLER_159_3178", "FILLER_159_3186", "FILLER_159_3194", "FILLER_159_3202",
  "FILLER_159_3210", "FILLER_159_3214", "FILLER_159_3216", "FILLER_160_3148", "FILLER_160_3152", "FILLER_160_3154",
  "FILLER_160_3155", "FILLER_160_3156", "FILLER_160_3163", "FILLER_160_3164", "FILLER_160_3171", "FILLER_160_3172",
  "FILLER_160_3179", "FILLER_160_3180", "FILLER_160_3183", "FILLER_160_3219", "FILLER_160_3245", "FILLER_160_3249",
  "FILLER_160_3251", "FILLER_160_3252", "FILLER_160_3253", "FILLER_160_3260", "FILLER_161_2920", "FILLER_161_2924",
  "FILLER_161_2925", "FILLER_161_2928", "FILLER_161_2933", "FILLER_161_2936", "FILLER_161_2941", "FILLER_161_2944",
  "FILLER_161_2948", "FILLER_161_3185", "FILLER_161_3193", "FILLER_161_3201", "FILLER_161_3209", "FILLER_161_3217",
  "FILLER_161_3225", "FILLER_162_2958", "FILLER_162_2962", "FILLER_162_2964", "FILLER_162_2965", "FILLER_162_2966",
  "FILLER_162_2973", "FILLER_162_2974", "FILLER_162_2981", "FILLER_162_2982", "FILLER_162_2989", "FILLER_162_2990",
  "FILLER_162_2993", "FILLER_162_2994", "FILLER_162_3178", "FILLER_162_3182", "FILLER_162_3186", "FILLER_162_3194",
  "FILLER_162_3202", "FILLER_162_3210", "FILLER_162_3234", "FILLER_162_3238", "FILLER_162_3242", "FILLER_162_3246",
  "FILLER_162_3250", "FILLER_162_3254", "FILLER_162_3258", "FILLER_163_2886", "FILLER_163_2890", "FILLER_163_2892",
  "FILLER_163_2893", "FILLER_163_2894", "FILLER_163_2901", "FILLER_163_2902", "FILLER_163_2909", "FILLER_163_2910",
  "FILLER_163_2917", "FILLER_163_2918", "FILLER_163_2925", "FILLER_163_3188", "FILLER_163_3192", "FILLER_163_3196",
  "FILLER_163_3204", "FILLER_163_3206", "FILLER_163_3212", "FILLER_163_3214", "FILLER_164_3249", "FILLER_165_2983",
  "FILLER_165_2987", "FILLER_165_2989", "FILLER_165_2990", "FILLER_165_2991", "FILLER_165_2998", "FILLER_165_3192",
  "FILLER_165_3194", "FILLER_165_3198", "FILLER_166_3088", "FILLER_166_3092", "FILLER_166_3094", "FILLER_166_3096",
  "FILLER_166_3102", "FILLER_166_3104", "FILLER_166_3110", "FILLER_166_3112", "FILLER_166_3123", "FILLER_166_3125",
  "FILLER_166_3126", "FILLER_166_3131", "FILLER_166_3133", "FILLER_167_3018", "FILLER_167_3022", "FILLER_167_3160",
  "FILLER_167_3162", "FILLER_167_3163", "FILLER_167_3168", "FILLER_167_3171", "FILLER_167_3176", "FILLER_167_3179",
  "FILLER_168_2815", "FILLER_168_2817", "FILLER_168_2818", "FILLER_168_2823", "FILLER_168_2826", "FILLER_168_2831",
  "FILLER_168_2834", "FILLER_168_2839", "FILLER_168_2842", "FILLER_168_2847", "FILLER_168_2850", "FILLER_168_2855",
  "FILLER_168_2857", "FILLER_168_2891", "FILLER_168_2895", "FILLER_168_2897", "FILLER_168_2898", "FILLER_168_2899",
  "FILLER_168_2985", "FILLER_168_2989", "FILLER_168_2991", "FILLER_168_2992", "FILLER_168_2993", "FILLER_168_3000",
  "FILLER_168_3001", "FILLER_168_3004", "FILLER_168_3005", "FILLER_168_3006", "FILLER_168_3122", "FILLER_168_3126",
  "FILLER_168_3128", "FILLER_168_3129", "FILLER_168_3130", "FILLER_168_3137", "FILLER_168_3138", "FILLER_168_3140",
  "FILLER_168_3191", "FILLER_168_3195", "FILLER_168_3196", "FILLER_168_3198", "FILLER_168_3247", "FILLER_168_3255",
  "FILLER_169_2819", "FILLER_169_2823", "FILLER_169_2825", "FILLER_169_2826", "FILLER_169_2827", "FILLER_169_2834",
  "FILLER_169_2835", "FILLER_169_2838", "FILLER_170_3114", "FILLER_170_3116", "FILLER_170_3117", "FILLER_170_3121",
  "FILLER_171_2851", "FILLER_171_2853", "FILLER_171_2854", "FILLER_171_2859", "FILLER_171_2861", "FILLER_171_2984",
  "FILLER_171_2988", "FILLER_171_2990", "FILLER_171_2991", "FILLER_171_2992", "FILLER_171_2999", "FILLER_171_3000",
  "FILLER_171_3003", "FILLER_171_3004", "FILLER_171_3065", "FILLER_171_3067", "FILLER_171_3068", "FILLER_171_3073",
  "FILLER_171_3076", "FILLER_171_3086", "FILLER_171_3090", "FILLER_171_3092", "FILLER_171_3094", "FILLER_171_3100",
  "FILLER_171_3102", "FILLER_171_3113", "FILLER_171_3115", "FILLER_171_3116", "FILLER_171_3121", "FILLER_171_3124",
  "FILLER_171_3125", "FILLER_172_2986", "FILLER_172_2988", "FILLER_172_2989", "FILLER_172_3130", "FILLER_172_3134",
  "FILLER_172_3136", "FILLER_172_3137", "FILLER_172_3138", "FILLER_172_3141", "FILLER_172_3142", "FILLER_173_3236",
  "FILLER_173_3255", "FILLER_174_2798", "FILLER_174_2800", "FILLER_174_2801", "FILLER_174_2806", "FILLER_174_2809",
  "FILLER_174_2814", "FILLER_174_2817", "FILLER_174_2822", "FILLER_174_2825", "FILLER_174_2830", "FILLER_174_2833",
  "FILLER_174_2838", "FILLER_174_2841", "FILLER_174_2846", "FILLER_174_2849", "FILLER_174_2854", "FILLER_174_2857",
  "FILLER_174_2862", "FILLER_174_2865", "FILLER_174_2870", "FILLER_174_2873", "FILLER_174_2878", "FILLER_174_2881",
  "FILLER_174_2886", "FILLER_174_2889", "FILLER_174_2894", "FILLER_174_2897", "FILLER_174_2902", "FILLER_174_2905",
  "FILLER_174_2906", "FILLER_174_2907", "FILLER_175_2983", "FILLER_175_2987", "FILLER_176_2820", "FILLER_176_2824",
  "FILLER_176_2826", "FILLER_176_2827", "FILLER_176_2828", "FILLER_176_2835", "FILLER_176_2836", "FILLER_176_2843",
  "FILLER_176_2844", "FILLER_176_2851", "FILLER_176_2852", "FILLER_176_2859", "FILLER_176_2860", "FILLER_176_2867",
  "FILLER_176_2868", "FILLER_176_2875", "FILLER_176_2876", "FILLER_176_2934", "FILLER_176_2938", "FILLER_176_2940",
  "FILLER_176_2942", "FILLER_176_2948", "FILLER_176_2950", "FILLER_177_3162", "FILLER_177_3164", "FILLER_177_3170",
  "FILLER_177_3172", "FILLER_177_3178", "FILLER_177_3180", "FILLER_177_3186", "FILLER_177_3188", "FILLER_177_3194",
  "FILLER_177_3196", "FILLER_178_3059", "FILLER_178_3063", "FILLER_178_3065", "FILLER_178_3066", "FILLER_178_3067",
  "FILLER_178_3069", "FILLER_178_3276", "FILLER_178_3280", "FILLER_178_3281", "FILLER_178_3284", "FILLER_178_3288",
  "FILLER_178_3289", "FILLER_178_3290", "FILLER_178_3304", "FILLER_178_3305", "FILLER_178_3306", "FILLER_179_3215",
  "FILLER_179_3219", "FILLER_179_3221", "FILLER_179_3223", "FILLER_179_3225", "FILLER_179_3229", "FILLER_180_2785",
  "FILLER_180_2793", "FILLER_181_3289", "FILLER_181_3297", "FILLER_181_3298", "FILLER_183_3148", "FILLER_183_3150",
  "FILLER_183_3151", "FILLER_183_3156", "FILLER_183_3159", "FILLER_183_3164", "FILLER_183_3167", "FILLER_183_3168",
  "FILLER_183_3170", "FILLER_183_3222", "FILLER_183_3224", "FILLER_183_3225", "FILLER_183_3226", "FILLER_183_3227",
  "FILLER_184_3274", "FILLER_184_3276", "FILLER_184_3277", "FILLER_184_3278", "FILLER_185_3270", "FILLER_185_3272",
  "FILLER_185_3273", "FILLER_185_3278", "FILLER_185_3281", "FILLER_185_3286", "FILLER_185_3289", "FILLER_185_3291",
  "FILLER_185_3301", "FILLER_185_3305", "FILLER_185_3309", "FILLER_185_3313", "FILLER_185_3317", "FILLER_185_3321",
  "FILLER_185_3325", "FILLER_185_3329", "FILLER_185_3333", "FILLER_185_3337", "FILLER_185_3341", "FILLER_188_3274",
  "FILLER_188_3277", "FILLER_188_3282", "FILLER_188_3285", "FILLER_188_3290", "FILLER_188_3293", "FILLER_188_3294",
  "FILLER_188_3296", "FILLER_191_3257", "FILLER_191_3261", "FILLER_191_3263", "FILLER_191_3264", "FILLER_191_3265",
  "FILLER_191_3269", "FILLER_191_3271", "FILLER_191_3281", "FILLER_191_3285", "FILLER_191_3287", "FILLER_191_3288",
  "FILLER_191_3289", "FILLER_191_3296", "FILLER_191_3297", "FILLER_191_3304", "FILLER_191_3305", "FILLER_191_3307",
  "FILLER_192_3250", "FILLER_192_3251", "FILLER_192_3258", "FILLER_1_3352", "FILLER_1_3356", "FILLER_1_3358",
  "FILLER_1_3360", "FILLER_1_3366", "FILLER_1_3368", "FILLER_1_3370", "FILLER_200_3262", "FILLER_200_3264",
  "FILLER_200_3270", "FILLER_200_3272", "FILLER_200_3278", "FILLER_200_3280", "FILLER_200_3286", "FILLER_200_3288",
  "FILLER_200_3294", "FILLER_200_3296", "FILLER_200_3302", "FILLER_200_3304", "FILLER_200_3310", "FILLER_200_3312",
  "FILLER_200_3318", "FILLER_200_3320", "FILLER_200_3326", "FILLER_200_3328", "FILLER_200_3334", "FILLER_200_3336",
  "FILLER_200_3342", "FILLER_200_3344", "FILLER_200_3350", "FILLER_200_3352", "FILLER_200_3358", "FILLER_200_3360",
  "FILLER_200_3366", "FILLER_200_3368", "FILLER_200_3370", "FILLER_202_3239", "FILLER_202_3243", "FILLER_202_3245",
  "FILLER_202_3247", "FILLER_202_3253", "FILLER_202_3255", "FILLER_202_3261", "FILLER_202_3263", "FILLER_202_3269",
  "FILLER_202_3271", "FILLER_202_3277", "FILLER_202_3279", "FILLER_202_3285", "FILLER_202_3287", "FILLER_202_3293",
  "FILLER_202_3295", "FILLER_202_3301", "FILLER_202_3303", "FILLER_202_3309", "FILLER_202_3311", "FILLER_202_3317",
  "FILLER_202_3319", "FILLER_202_3325", "FILLER_202_3327", "FILLER_204_2720", "FILLER_204_2721", "FILLER_204_2728",
  "FILLER_204_2729", "FILLER_204_2736", "FILLER_204_2737", "FILLER_204_2744", "FILLER_204_2745", "FILLER_204_2752",
  "FILLER_204_2753", "FILLER_204_2756", "FILLER_204_3238", "FILLER_204_3242", "FILLER_204_3244", "FILLER_204_3246",
  "FILLER_204_3252", "FILLER_204_3254", "FILLER_204_3260", "FILLER_204_3262", "FILLER_204_3268", "FILLER_204_3270",
  "FILLER_204_3276", "FILLER_204_3278", "FILLER_204_3284", "FILLER_204_3286", "FILLER_204_3292", "FILLER_204_3294",
  "FILLER_204_3300", "FILLER_204_3302", "FILLER_204_3308", "FILLER_204_3310", "FILLER_204_3316", "FILLER_204_3318",
  "FILLER_204_3324", "FILLER_204_3326", "FILLER_204_3332", "FILLER_204_3334", "FILLER_205_2720", "FILLER_205_2724",
  "FILLER_205_2725", "FILLER_205_2728", "FILLER_205_2733", "FILLER_205_2736", "FILLER_205_2741", "FILLER_205_2743",
  "FILLER_205_3178", "FILLER_205_3179", "FILLER_205_3181", "FILLER_209_3110", "FILLER_209_3114", "FILLER_209_3116",
  "FILLER_209_3117", "FILLER_209_3118", "FILLER_209_3125", "FILLER_209_3126", "FILLER_209_3133", "FILLER_209_3134",
  "FILLER_209_3141", "FILLER_209_3142", "FILLER_209_3149", "FILLER_209_3150", "FILLER_209_3157", "FILLER_209_3158",
  "FILLER_209_3165", "FILLER_209_3166", "FILLER_209_3173", "FILLER_209_3174", "FILLER_209_3181", "FILLER_209_3182",
  "FILLER_209_3189", "FILLER_209_3190", "FILLER_209_3197", "FILLER_209_3198", "FILLER_209_3205", "FILLER_209_3206",
  "FILLER_209_3213", "FILLER_209_3214", "FILLER_209_3221", "FILLER_209_3222", "FILLER_209_3229", "FILLER_209_3230",
  "FILLER_209_3233", "FILLER_209_3234", "FILLER_209_3235", "FILLER_210_2766", "FILLER_210_2770", "FILLER_210_2774",
  "FILLER_210_2778", "FILLER_211_1618", "FILLER_211_1622", "FILLER_211_1624", "FILLER_211_1626", "FILLER_211_1632",
  "FILLER_211_1634", "FILLER_211_1636", "FILLER_211_2739", "FILLER_211_2741", "FILLER_211_2742", "FILLER_211_2743",
  "FILLER_214_2766", "FILLER_214_2770", "FILLER_214_2772", "FILLER_214_2774", "FILLER_214_2778", "FILLER_215_2730",
  "FILLER_215_2732", "FILLER_215_2734", "FILLER_217_2789", "FILLER_217_2791", "FILLER_217_2919", "FILLER_217_2921",
  "FILLER_217_2922", "FILLER_217_2926", "FILLER_218_2950", "FILLER_218_2954", "FILLER_218_2956", "FILLER_218_2957",
  "FILLER_218_2958", "FILLER_218_2965", "FILLER_218_2966", "FILLER_218_2973", "FILLER_218_2974", "FILLER_218_2976",
  "FILLER_219_2738", "FILLER_219_2740", "FILLER_219_2746", "FILLER_219_2748", "FILLER_219_2754", "FILLER_219_2756",
  "FILLER_219_2948", "FILLER_219_2949", "FILLER_219_2956", "FILLER_219_2957", "FILLER_219_2964", "FILLER_219_2965",
  "FILLER_219_2972", "FILLER_219_2973", "FILLER_219_2980", "FILLER_225_3007", "FILLER_225_3011", "FILLER_225_3013",
  "FILLER_225_3014", "FILLER_225_3015", "FILLER_225_3022", "FILLER_225_3023", "FILLER_225_3030", "FILLER_225_3031",
  "FILLER_225_3038", "FILLER_225_3039", "FILLER_225_3040", "FILLER_226_2828", "FILLER_226_2830", "FILLER_226_2836",
  "FILLER_226_2838", "FILLER_226_2844", "FILLER_226_2846", "FILLER_226_2852", "FILLER_226_2854", "FILLER_226_2860",
  "FILLER_226_2862", "FILLER_226_2868", "FILLER_226_2870", "FILLER_226_2876", "FILLER_226_2878", "FILLER_226_2884",
  "FILLER_226_2886", "FILLER_226_2892", "FILLER_226_2894", "FILLER_226_2896", "FILLER_226_3023", "FILLER_226_3025",
  "FILLER_226_3026", "FILLER_227_2766", "FILLER_227_2768", "FILLER_227_2769", "FILLER_227_2774", "FILLER_227_2776",
  "FILLER_229_2829", "FILLER_229_2831", "FILLER_229_2832", "FILLER_229_2836", "FILLER_229_2837", "FILLER_229_2949",
  "FILLER_229_2951", "FILLER_229_2957", "FILLER_229_2959", "FILLER_229_2965", "FILLER_229_2967", "FILLER_229_2973",
  "FILLER_229_2975", "FILLER_229_2977", "FILLER_229_3001", "FILLER_229_3005", "FILLER_229_3007", "FILLER_229_3008",
  "FILLER_229_3009", "FILLER_229_3016", "FILLER_229_3017", "FILLER_232_2783", "FILLER_232_2787", "FILLER_232_2789",
  "FILLER_232_2791", "FILLER_232_2797", "FILLER_232_2799", "FILLER_232_2805", "FILLER_232_2807", "FILLER_232_2813",
  "FILLER_232_2815", "FILLER_232_2821", "FILLER_232_2823", "FILLER_232_2825", "FILLER_232_2836", "FILLER_232_2837",
  "FILLER_232_2839", "FILLER_233_2894", "FILLER_233_2898", "FILLER_233_2900", "FILLER_233_2902", "FILLER_233_2908",
  "FILLER_233_2910", "FILLER_233_2916", "FILLER_233_2918", "FILLER_233_2924", "FILLER_234_2905", "FILLER_234_2906",
  "FILLER_234_2913", "FILLER_234_2914", "FILLER_234_2921", "FILLER_234_2922", "FILLER_234_2929", "FILLER_235_2845",
  "FILLER_235_2849", "FILLER_235_2851", "FILLER_235_2852", "FILLER_235_2853", "FILLER_235_2857", "FILLER_235_2859",
  "FILLER_236_2748", "FILLER_236_2752", "FILLER_236_2754", "FILLER_236_2755", "FILLER_236_2756", "FILLER_236_2763",
  "FILLER_236_2764", "FILLER_236_2771", "FILLER_236_2772", "FILLER_236_2773", "FILLER_236_2796", "FILLER_236_2800",
  "FILLER_236_2802", "FILLER_236_2803", "FILLER_236_2804", "FILLER_236_2811", "FILLER_236_2812", "FILLER_237_2906",
  "FILLER_237_2908", "FILLER_237_2909", "FILLER_237_2914", "FILLER_237_2917", "FILLER_237_2922", "FILLER_237_2925",
  "FILLER_237_2930", "FILLER_237_2933", "FILLER_237_2938", "FILLER_237_2941", "FILLER_237_2946", "FILLER_237_2949",
  "FILLER_237_2954", "FILLER_237_2957", "FILLER_237_2962", "FILLER_237_2965", "FILLER_237_2970", "FILLER_237_2973",
  "FILLER_237_2978", "FILLER_237_2981", "FILLER_237_2986", "FILLER_237_2989", "FILLER_237_2994", "FILLER_237_2997",
  "FILLER_237_2998", "FILLER_237_2999", "FILLER_238_2880", "FILLER_238_2884", "FILLER_238_2886", "FILLER_238_2888",
  "FILLER_238_2894", "FILLER_238_2896", "FILLER_238_2902", "FILLER_238_2904", "FILLER_238_2906", "FILLER_238_3914",
  "FILLER_238_3915", "FILLER_239_2879", "FILLER_239_2880", "FILLER_239_2887", "FILLER_239_2888", "FILLER_239_2895",
  "FILLER_239_2896", "FILLER_239_2899", "FILLER_239_2900", "FILLER_240_2837", "FILLER_240_2841", "FILLER_240_2843",
  "FILLER_240_2844", "FILLER_240_2845", "FILLER_240_2852", "FILLER_240_2853", "FILLER_240_2860", "FILLER_240_2861",
  "FILLER_240_2868", "FILLER_240_2869", "FILLER_240_2876", "FILLER_240_2877", "FILLER_240_2884", "FILLER_240_2885",
  "FILLER_240_2888", "FILLER_241_2834", "FILLER_241_2838", "FILLER_241_2842", "FILLER_241_2846", "FILLER_241_2850",
  "FILLER_241_2854", "FILLER_241_3949", "FILLER_241_3953", "FILLER_241_3955", "FILLER_241_3957", "FILLER_241_3963",
  "FILLER_241_3965", "FILLER_241_3971", "FILLER_241_3973", "FILLER_241_3979", "FILLER_241_3981", "FILLER_241_3987",
  "FILLER_241_3989", "FILLER_241_3995", "FILLER_241_3997", "FILLER_241_4003", "FILLER_241_4005", "FILLER_241_4011",
  "FILLER_241_4013", "FILLER_241_4019", "FILLER_241_4021", "FILLER_241_4027", "FILLER_241_4029", "FILLER_241_4035",
  "FILLER_241_4037", "FILLER_241_4043", "FILLER_241_4045", "FILLER_241_4051", "FILLER_241_4053", "FILLER_241_4059",
  "FILLER_241_4061", "FILLER_241_4067", "FILLER_241_4069", "FILLER_241_4075", "FILLER_241_4077", "FILLER_241_4083",
  "FILLER_241_4085", "FILLER_241_4091", "FILLER_241_4093", "FILLER_241_4099", "FILLER_241_4101", "FILLER_241_4107",
  "FILLER_241_4109", "FILLER_241_4115", "FILLER_241_4117", "FILLER_241_4123", "FILLER_241_4125", "FILLER_241_4131",
  "FILLER_241_4133", "FILLER_241_4139", "FILLER_241_4141", "FILLER_241_4147", "FILLER_241_4149", "FILLER_241_4155",
  "FILLER_241_4157", "FILLER_241_4163", "FILLER_241_4165", "FILLER_241_4171", "FILLER_241_4173", "FILLER_241_4179",
  "FILLER_241_4181", "FILLER_241_4187", "FILLER_241_4189", "FILLER_241_4195", "FILLER_241_4197", "FILLER_241_4203",
  "FILLER_241_4205", "FILLER_241_4211", "FILLER_241_4213", "FILLER_241_4219", "FILLER_241_4221", "FILLER_241_4227",
  "FILLER_241_4229", "FILLER_241_4235", "FILLER_241_4237", "FILLER_241_4243", "FILLER_241_4245", "FILLER_241_4251",
  "FILLER_241_4253", "FILLER_241_4259", "FILLER_241_4261", "FILLER_241_4267", "FILLER_241_4269", "FILLER_241_4275",
  "FILLER_241_4277", "FILLER_241_4283", "FILLER_241_4285", "FILLER_241_4291", "FILLER_241_4293", "FILLER_241_4299",
  "FILLER_241_4301", "FILLER_241_4307", "FILLER_241_4309", "FILLER_241_4315", "FILLER_244_3198", "FILLER_244_3199",
  "FILLER_245_3197", "FILLER_245_3201", "FILLER_245_3203", "FILLER_245_3204", "FILLER_245_3205", "FILLER_245_3212",
  "FILLER_245_3213", "FILLER_245_3220", "FILLER_245_3221", "FILLER_245_3228", "FILLER_245_3229", "FILLER_245_3236",
  "FILLER_245_3237", "FILLER_245_3244", "FILLER_245_3245", "FILLER_245_3252", "FILLER_245_3253", "FILLER_245_3260",
  "FILLER_245_3261", "FILLER_245_3268", "FILLER_378_3252", "FILLER_378_3260", "FILLER_418_3255", "FILLER_418_3259",
  "FILLER_418_3263", "FILLER_418_3269", "FILLER_418_3971", "FILLER_418_3975", "FILLER_418_3979", "FILLER_418_3983",
  "FILLER_418_3987", "FILLER_418_3991", "FILLER_418_3995", "FILLER_418_3999", "FILLER_418_4003", "FILLER_418_4007",
  "FILLER_418_4011", "FILLER_418_4015", "FILLER_418_4019", "FILLER_418_4023", "FILLER_418_4027", "FILLER_418_4031",
  "FILLER_418_4035", "FILLER_418_4039", "FILLER_418_4043", "FILLER_418_4047", "FILLER_418_4051", "FILLER_418_4055",
  "FILLER_418_4059", "FILLER_418_4063", "FILLER_418_4067", "FILLER_418_4071", "FILLER_418_4075", "FILLER_418_4079",
  "FILLER_418_4083", "FILLER_418_4087", "FILLER_418_4091", "FILLER_418_4095", "FILLER_418_4099", "FILLER_418_4103",
  "FILLER_418_4107", "FILLER_418_4111", "FILLER_418_4115", "FILLER_418_4119", "FILLER_418_4123", "FILLER_418_4127",
  "FILLER_418_4131", "FILLER_418_4135", "FILLER_418_4139", "FILLER_418_4143", "FILLER_418_4147", "FILLER_418_4151",
  "FILLER_418_4155", "FILLER_418_4159", "FILLER_418_4163", "FILLER_418_4167", "FILLER_418_4171", "FILLER_418_4175",
  "FILLER_418_4179", "FILLER_418_4183", "FILLER_418_4187", "FILLER_418_4191", "FILLER_418_4195", "FILLER_418_4199",
  "FILLER_418_4203", "FILLER_418_4207", "FILLER_418_4211", "FILLER_418_4215", "FILLER_418_4219", "FILLER_418_4223",
  "FILLER_418_4227", "FILLER_418_4231", "FILLER_418_4235", "FILLER_418_4239", "FILLER_418_4243", "FILLER_418_4247",
  "FILLER_418_4251", "FILLER_418_4255", "FILLER_418_4259", "FILLER_418_4263", "FILLER_418_4267", "FILLER_418_4271",
  "FILLER_418_4275", "FILLER_418_4279", "FILLER_418_4283", "FILLER_418_4287", "FILLER_418_4291", "FILLER_418_4295",
  "FILLER_418_4299", "FILLER_418_4303", "FILLER_418_4307", "FILLER_418_4311", "_069752_", "_069753_",
  "_069754_", "eco15_cell_0", "eco15_cell_1", "eco15_cell_10", "eco15_cell_2", "eco15_cell_3",
  "eco15_cell_4", "eco15_cell_5", "eco15_cell_6", "eco15_cell_7", "eco15_cell_8", "eco15_cell_9",
  "fanout28318", "fanout28319", "hold_delay_503", "hold_delay_504", "load_slew18982", "port_buffer_443",
  "port_buffer_444", "slew_buffer_505", "u_apb_regs.apb_up$_DFFE_PP0P_", "u_apb_regs.u_apb_echo_sync.q$_DFF_PP1_", "u_apb_regs.u_apb_echo_sync.stage1$_DFF_PP1_",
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

[[rebuilt]]
committed = "views/pcec_capture_slow_1p08V_125C.lib"
built = "build/pcec/views/pcec_capture_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/pcec_capture_typ_1p20V_25C.lib"
built = "build/pcec/views/pcec_capture_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/pcec_capture_fast_1p32V_m40C.lib"
built = "build/pcec/views/pcec_capture_fast_1p32V_m40C.lib"
