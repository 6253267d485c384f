# Sign-off settings shared by releases 1.0 to 3.0: the block's own, their 256x32 SRAM and the descriptor bits that
# their APB map ignores
include = ["signoff/tmu.block.toml"]

[[macro]]
name = "fakeram7_256x32"

# Register bits 31:20 of the descriptor table are not stored

[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "a descriptor register has bits 19:0 only, and the specification ignores bits 31:20 on a write"

[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "a descriptor register has bits 19:0 only, and the specification reads bits 31:20 as zero"
