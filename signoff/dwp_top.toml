include = "signoff/dwp_top.limits.toml"
name = "dwp_top"
design = "designs/dwp_top.json"

[files]
def = "build/flow_top/final.def"
gds = "build/flow_top/final.gds"
synth = "build/flow_top/synth/dwp_top.v"

[[mode]]
name = "func"
sdc = ["constraints/dwp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwp_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dwp_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dwp_top_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "dwp_channel"
lef = "build/flow_channel/views/dwp_channel.lef"
lib = { slow = "build/flow_channel/views/dwp_channel_ss.lib", typical = "build/flow_channel/views/dwp_channel_tt.lib", fast = "build/flow_channel/views/dwp_channel_ff.lib" }
gds = "build/flow_channel/final.gds"

# hresetn is synchronous to hclk by the AHB protocol, so it takes the AHB budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[power]
sources.VDD = [["M9", 31.060, 23.280], ["M9", 31.060, 27.280], ["M9", 31.060, 31.280], ["M9", 31.060, 35.280], ["M9", 41.060, 23.280], ["M9", 41.060, 27.280], ["M9", 41.060, 31.280], ["M9", 41.060, 35.280], ["M9", 31.060, 123.280], ["M9", 31.060, 127.280], ["M9", 31.060, 131.280], ["M9", 31.060, 135.280], ["M9", 41.060, 123.280], ["M9", 41.060, 127.280], ["M9", 41.060, 131.280], ["M9", 41.060, 135.280], ["M9", 31.060, 223.280], ["M9", 31.060, 227.280], ["M9", 31.060, 231.280], ["M9", 31.060, 235.280], ["M9", 41.060, 223.280], ["M9", 41.060, 227.280], ["M9", 41.060, 231.280], ["M9", 41.060, 235.280], ["M9", 31.060, 323.280], ["M9", 31.060, 327.280], ["M9", 31.060, 331.280], ["M9", 31.060, 335.280], ["M9", 41.060, 323.280], ["M9", 41.060, 327.280], ["M9", 41.060, 331.280], ["M9", 41.060, 335.280], ["M9", 81.060, 73.280], ["M9", 81.060, 77.280], ["M9", 81.060, 81.280], ["M9", 81.060, 85.280], ["M9", 91.060, 73.280], ["M9", 91.060, 77.280], ["M9", 91.060, 81.280], ["M9", 91.060, 85.280], ["M9", 81.060, 173.280], ["M9", 81.060, 177.280], ["M9", 81.060, 181.280], ["M9", 81.060, 185.280], ["M9", 91.060, 173.280], ["M9", 91.060, 177.280], ["M9", 91.060, 181.280], ["M9", 91.060, 185.280], ["M9", 81.060, 273.280], ["M9", 81.060, 277.280], ["M9", 81.060, 281.280], ["M9", 81.060, 285.280], ["M9", 91.060, 273.280], ["M9", 91.060, 277.280], ["M9", 91.060, 281.280], ["M9", 91.060, 285.280], ["M9", 131.060, 23.280], ["M9", 131.060, 27.280], ["M9", 131.060, 31.280], ["M9", 131.060, 35.280], ["M9", 141.060, 23.280], ["M9", 141.060, 27.280], ["M9", 141.060, 31.280], ["M9", 141.060, 35.280], ["M9", 131.060, 123.280], ["M9", 131.060, 127.280], ["M9", 131.060, 131.280], ["M9", 131.060, 135.280], ["M9", 141.060, 123.280], ["M9", 141.060, 127.280], ["M9", 141.060, 131.280], ["M9", 141.060, 135.280], ["M9", 131.060, 223.280], ["M9", 131.060, 227.280], ["M9", 131.060, 231.280], ["M9", 131.060, 235.280], ["M9", 141.060, 223.280], ["M9", 141.060, 227.280], ["M9", 141.060, 231.280], ["M9", 141.060, 235.280], ["M9", 131.060, 323.280], ["M9", 131.060, 327.280], ["M9", 131.060, 331.280], ["M9", 131.060, 335.280], ["M9", 141.060, 323.280], ["M9", 141.060, 327.280], ["M9", 141.060, 331.280], ["M9", 141.060, 335.280], ["M9", 181.060, 73.280], ["M9", 181.060, 77.280], ["M9", 181.060, 81.280], ["M9", 181.060, 85.280], ["M9", 191.060, 73.280], ["M9", 191.060, 77.280], ["M9", 191.060, 81.280], ["M9", 191.060, 85.280], ["M9", 181.060, 173.280], ["M9", 181.060, 177.280], ["M9", 181.060, 181.280], ["M9", 181.060, 185.280], ["M9", 191.060, 173.280], ["M9", 191.060, 177.280], ["M9", 191.060, 181.280], ["M9", 191.060, 185.280], ["M9", 181.060, 273.280], ["M9", 181.060, 277.280], ["M9", 181.060, 281.280], ["M9", 181.060, 285.280], ["M9", 191.060, 273.280], ["M9", 191.060, 277.280], ["M9", 191.060, 281.280], ["M9", 191.060, 285.280], ["M9", 231.060, 23.280], ["M9", 231.060, 27.280], ["M9", 231.060, 31.280], ["M9", 231.060, 35.280], ["M9", 241.060, 23.280], ["M9", 241.060, 27.280], ["M9", 241.060, 31.280], ["M9", 241.060, 35.280], ["M9", 231.060, 123.280], ["M9", 231.060, 127.280], ["M9", 231.060, 131.280], ["M9", 231.060, 135.280], ["M9", 241.060, 123.280], ["M9", 241.060, 127.280], ["M9", 241.060, 131.280], ["M9", 241.060, 135.280], ["M9", 231.060, 223.280], ["M9", 231.060, 227.280], ["M9", 231.060, 231.280], ["M9", 231.060, 235.280], ["M9", 241.060, 223.280], ["M9", 241.060, 227.280], ["M9", 241.060, 231.280], ["M9", 241.060, 235.280], ["M9", 231.060, 323.280], ["M9", 231.060, 327.280], ["M9", 231.060, 331.280], ["M9", 231.060, 335.280], ["M9", 241.060, 323.280], ["M9", 241.060, 327.280], ["M9", 241.060, 331.280], ["M9", 241.060, 335.280], ["M9", 281.060, 73.280], ["M9", 281.060, 77.280], ["M9", 281.060, 81.280], ["M9", 281.060, 85.280], ["M9", 291.060, 73.280], ["M9", 291.060, 77.280], ["M9", 291.060, 81.280], ["M9", 291.060, 85.280], ["M9", 281.060, 173.280], ["M9", 281.060, 177.280], ["M9", 281.060, 181.280], ["M9", 281.060, 185.280], ["M9", 291.060, 173.280], ["M9", 291.060, 177.280], ["M9", 291.060, 181.280], ["M9", 291.060, 185.280], ["M9", 281.060, 273.280], ["M9", 281.060, 277.280], ["M9", 281.060, 281.280], ["M9", 281.060, 285.280], ["M9", 291.060, 273.280], ["M9", 291.060, 277.280], ["M9", 291.060, 281.280], ["M9", 291.060, 285.280], ["M9", 331.060, 23.280], ["M9", 331.060, 27.280], ["M9", 331.060, 31.280], ["M9", 331.060, 35.280], ["M9", 341.060, 23.280], ["M9", 341.060, 27.280], ["M9", 341.060, 31.280], ["M9", 341.060, 35.280], ["M9", 331.060, 123.280], ["M9", 331.060, 127.280], ["M9", 331.060, 131.280], ["M9", 331.060, 135.280], ["M9", 341.060, 123.280], ["M9", 341.060, 127.280], ["M9", 341.060, 131.280], ["M9", 341.060, 135.280], ["M9", 331.060, 223.280], ["M9", 331.060, 227.280], ["M9", 331.060, 231.280], ["M9", 331.060, 235.280], ["M9", 341.060, 223.280], ["M9", 341.060, 227.280], ["M9", 341.060, 231.280], ["M9", 341.060, 235.280], ["M9", 331.060, 323.280], ["M9", 331.060, 327.280], ["M9", 331.060, 331.280], ["M9", 331.060, 335.280], ["M9", 341.060, 323.280], ["M9", 341.060, 327.280], ["M9", 341.060, 331.280], ["M9", 341.060, 335.280], ["M9", 381.060, 73.280], ["M9", 381.060, 77.280], ["M9", 381.060, 81.280], ["M9", 381.060, 85.280], ["M9", 391.060, 73.280], ["M9", 391.060, 77.280], ["M9", 391.060, 81.280], ["M9", 391.060, 85.280], ["M9", 381.060, 173.280], ["M9", 381.060, 177.280], ["M9", 381.060, 181.280], ["M9", 381.060, 185.280], ["M9", 391.060, 173.280], ["M9", 391.060, 177.280], ["M9", 391.060, 181.280], ["M9", 391.060, 185.280], ["M9", 381.060, 273.280], ["M9", 381.060, 277.280], ["M9", 381.060, 281.280], ["M9", 381.060, 285.280], ["M9", 391.060, 273.280], ["M9", 391.060, 277.280], ["M9", 391.060, 281.280], ["M9", 391.060, 285.280], ["M9", 431.060, 23.280], ["M9", 431.060, 27.280], ["M9", 431.060, 31.280], ["M9", 431.060, 35.280], ["M9", 441.060, 23.280], ["M9", 441.060, 27.280], ["M9", 441.060, 31.280], ["M9", 441.060, 35.280], ["M9", 431.060, 123.280], ["M9", 431.060, 127.280], ["M9", 431.060, 131.280], ["M9", 431.060, 135.280], ["M9", 441.060, 123.280], ["M9", 441.060, 127.280], ["M9", 441.060, 131.280], ["M9", 441.060, 135.280], ["M9", 431.060, 223.280], ["M9", 431.060, 227.280], ["M9", 431.060, 231.280], ["M9", 431.060, 235.280], ["M9", 441.060, 223.280], ["M9", 441.060, 227.280], ["M9", 441.060, 231.280], ["M9", 441.060, 235.280], ["M9", 431.060, 323.280], ["M9", 431.060, 327.280], ["M9", 431.060, 331.280], ["M9", 431.060, 335.280], ["M9", 441.060, 323.280], ["M9", 441.060, 327.280], ["M9", 441.060, 331.280], ["M9", 441.060, 335.280], ["M9", 481.060, 73.280], ["M9", 481.060, 77.280], ["M9", 481.060, 81.280], ["M9", 481.060, 85.280], ["M9", 491.060, 73.280], ["M9", 491.060, 77.280], ["M9", 491.060, 81.280], ["M9", 491.060, 85.280], ["M9", 481.060, 173.280], ["M9", 481.060, 177.280], ["M9", 481.060, 181.280], ["M9", 481.060, 185.280], ["M9", 491.060, 173.280], ["M9", 491.060, 177.280], ["M9", 491.060, 181.280], ["M9", 491.060, 185.280], ["M9", 481.060, 273.280], ["M9", 481.060, 277.280], ["M9", 481.060, 281.280], ["M9", 481.060, 285.280], ["M9", 491.060, 273.280], ["M9", 491.060, 277.280], ["M9", 491.060, 281.280], ["M9", 491.060, 285.280], ["M9", 531.060, 23.280], ["M9", 531.060, 27.280], ["M9", 531.060, 31.280], ["M9", 531.060, 35.280], ["M9", 541.060, 23.280], ["M9", 541.060, 27.280], ["M9", 541.060, 31.280], ["M9", 541.060, 35.280], ["M9", 531.060, 123.280], ["M9", 531.060, 127.280], ["M9", 531.060, 131.280], ["M9", 531.060, 135.280], ["M9", 541.060, 123.280], ["M9", 541.060, 127.280], ["M9", 541.060, 131.280], ["M9", 541.060, 135.280], ["M9", 531.060, 223.280], ["M9", 531.060, 227.280], ["M9", 531.060, 231.280], ["M9", 531.060, 235.280], ["M9", 541.060, 223.280], ["M9", 541.060, 227.280], ["M9", 541.060, 231.280], ["M9", 541.060, 235.280], ["M9", 531.060, 323.280], ["M9", 531.060, 327.280], ["M9", 531.060, 331.280], ["M9", 531.060, 335.280], ["M9", 541.060, 323.280], ["M9", 541.060, 327.280], ["M9", 541.060, 331.280], ["M9", 541.060, 335.280], ["M9", 581.060, 73.280], ["M9", 581.060, 77.280], ["M9", 581.060, 81.280], ["M9", 581.060, 85.280], ["M9", 591.060, 73.280], ["M9", 591.060, 77.280], ["M9", 591.060, 81.280], ["M9", 591.060, 85.280], ["M9", 581.060, 173.280], ["M9", 581.060, 177.280], ["M9", 581.060, 181.280], ["M9", 581.060, 185.280], ["M9", 591.060, 173.280], ["M9", 591.060, 177.280], ["M9", 591.060, 181.280], ["M9", 591.060, 185.280], ["M9", 581.060, 273.280], ["M9", 581.060, 277.280], ["M9", 581.060, 281.280], ["M9", 581.060, 285.280], ["M9", 591.060, 273.280], ["M9", 591.060, 277.280], ["M9", 591.060, 281.280], ["M9", 591.060, 285.280], ["M9", 631.060, 23.280], ["M9", 631.060, 27.280], ["M9", 631.060, 31.280], ["M9", 631.060, 35.280], ["M9", 641.060, 23.280], ["M9", 641.060, 27.280], ["M9", 641.060, 31.280], ["M9", 641.060, 35.280], ["M9", 631.060, 123.280], ["M9", 631.060, 127.280], ["M9", 631.060, 131.280], ["M9", 631.060, 135.280], ["M9", 641.060, 123.280], ["M9", 641.060, 127.280], ["M9", 641.060, 131.280], ["M9", 641.060, 135.280], ["M9", 631.060, 223.280], ["M9", 631.060, 227.280], ["M9", 631.060, 231.280], ["M9", 631.060, 235.280], ["M9", 641.060, 223.280], ["M9", 641.060, 227.280], ["M9", 641.060, 231.280], ["M9", 641.060, 235.280], ["M9", 631.060, 323.280], ["M9", 631.060, 327.280], ["M9", 631.060, 331.280], ["M9", 631.060, 335.280], ["M9", 641.060, 323.280], ["M9", 641.060, 327.280], ["M9", 641.060, 331.280], ["M9", 641.060, 335.280], ["M9", 681.060, 73.280], ["M9", 681.060, 77.280], ["M9", 681.060, 81.280], ["M9", 681.060, 85.280], ["M9", 691.060, 73.280], ["M9", 691.060, 77.280], ["M9", 691.060, 81.280], ["M9", 691.060, 85.280], ["M9", 681.060, 173.280], ["M9", 681.060, 177.280], ["M9", 681.060, 181.280], ["M9", 681.060, 185.280], ["M9", 691.060, 173.280], ["M9", 691.060, 177.280], ["M9", 691.060, 181.280], ["M9", 691.060, 185.280], ["M9", 681.060, 273.280], ["M9", 681.060, 277.280], ["M9", 681.060, 281.280], ["M9", 681.060, 285.280], ["M9", 691.060, 273.280], ["M9", 691.060, 277.280], ["M9", 691.060, 281.280], ["M9", 691.060, 285.280]]
sources.VSS = [["M9", 36.060, 73.280], ["M9", 36.060, 77.280], ["M9", 36.060, 81.280], ["M9", 36.060, 85.280], ["M9", 26.060, 73.280], ["M9", 26.060, 77.280], ["M9", 26.060, 81.280], ["M9", 26.060, 85.280], ["M9", 36.060, 173.280], ["M9", 36.060, 177.280], ["M9", 36.060, 181.280], ["M9", 36.060, 185.280], ["M9", 26.060, 173.280], ["M9", 26.060, 177.280], ["M9", 26.060, 181.280], ["M9", 26.060, 185.280], ["M9", 36.060, 273.280], ["M9", 36.060, 277.280], ["M9", 36.060, 281.280], ["M9", 36.060, 285.280], ["M9", 26.060, 273.280], ["M9", 26.060, 277.280], ["M9", 26.060, 281.280], ["M9", 26.060, 285.280], ["M9", 86.060, 23.280], ["M9", 86.060, 27.280], ["M9", 86.060, 31.280], ["M9", 86.060, 35.280], ["M9", 76.060, 23.280], ["M9", 76.060, 27.280], ["M9", 76.060, 31.280], ["M9", 76.060, 35.280], ["M9", 86.060, 123.280], ["M9", 86.060, 127.280], ["M9", 86.060, 131.280], ["M9", 86.060, 135.280], ["M9", 76.060, 123.280], ["M9", 76.060, 127.280], ["M9", 76.060, 131.280], ["M9", 76.060, 135.280], ["M9", 86.060, 223.280], ["M9", 86.060, 227.280], ["M9", 86.060, 231.280], ["M9", 86.060, 235.280], ["M9", 76.060, 223.280], ["M9", 76.060, 227.280], ["M9", 76.060, 231.280], ["M9", 76.060, 235.280], ["M9", 86.060, 323.280], ["M9", 86.060, 327.280], ["M9", 86.060, 331.280], ["M9", 86.060, 335.280], ["M9", 76.060, 323.280], ["M9", 76.060, 327.280], ["M9", 76.060, 331.280], ["M9", 76.060, 335.280], ["M9", 136.060, 73.280], ["M9", 136.060, 77.280], ["M9", 136.060, 81.280], ["M9", 136.060, 85.280], ["M9", 126.060, 73.280], ["M9", 126.060, 77.280], ["M9", 126.060, 81.280], ["M9", 126.060, 85.280], ["M9", 136.060, 173.280], ["M9", 136.060, 177.280], ["M9", 136.060, 181.280], ["M9", 136.060, 185.280], ["M9", 126.060, 173.280], ["M9", 126.060, 177.280], ["M9", 126.060, 181.280], ["M9", 126.060, 185.280], ["M9", 136.060, 273.280], ["M9", 136.060, 277.280], ["M9", 136.060, 281.280], ["M9", 136.060, 285.280], ["M9", 126.060, 273.280], ["M9", 126.060, 277.280], ["M9", 126.060, 281.280], ["M9", 126.060, 285.280], ["M9", 186.060, 23.280], ["M9", 186.060, 27.280], ["M9", 186.060, 31.280], ["M9", 186.060, 35.280], ["M9", 176.060, 23.280], ["M9", 176.060, 27.280], ["M9", 176.060, 31.280], ["M9", 176.060, 35.280], ["M9", 186.060, 123.280], ["M9", 186.060, 127.280], ["M9", 186.060, 131.280], ["M9", 186.060, 135.280], ["M9", 176.060, 123.280], ["M9", 176.060, 127.280], ["M9", 176.060, 131.280], ["M9", 176.060, 135.280], ["M9", 186.060, 223.280], ["M9", 186.060, 227.280], ["M9", 186.060, 231.280], ["M9", 186.060, 235.280], ["M9", 176.060, 223.280], ["M9", 176.060, 227.280], ["M9", 176.060, 231.280], ["M9", 176.060, 235.280], ["M9", 186.060, 323.280], ["M9", 186.060, 327.280], ["M9", 186.060, 331.280], ["M9", 186.060, 335.280], ["M9", 176.060, 323.280], ["M9", 176.060, 327.280], ["M9", 176.060, 331.280], ["M9", 176.060, 335.280], ["M9", 236.060, 73.280], ["M9", 236.060, 77.280], ["M9", 236.060, 81.280], ["M9", 236.060, 85.280], ["M9", 226.060, 73.280], ["M9", 226.060, 77.280], ["M9", 226.060, 81.280], ["M9", 226.060, 85.280], ["M9", 236.060, 173.280], ["M9", 236.060, 177.280], ["M9", 236.060, 181.280], ["M9", 236.060, 185.280], ["M9", 226.060, 173.280], ["M9", 226.060, 177.280], ["M9", 226.060, 181.280], ["M9", 226.060, 185.280], ["M9", 236.060, 273.280], ["M9", 236.060, 277.280], ["M9", 236.060, 281.280], ["M9", 236.060, 285.280], ["M9", 226.060, 273.280], ["M9", 226.060, 277.280], ["M9", 226.060, 281.280], ["M9", 226.060, 285.280], ["M9", 286.060, 23.280], ["M9", 286.060, 27.280], ["M9", 286.060, 31.280], ["M9", 286.060, 35.280], ["M9", 276.060, 23.280], ["M9", 276.060, 27.280], ["M9", 276.060, 31.280], ["M9", 276.060, 35.280], ["M9", 286.060, 123.280], ["M9", 286.060, 127.280], ["M9", 286.060, 131.280], ["M9", 286.060, 135.280], ["M9", 276.060, 123.280], ["M9", 276.060, 127.280], ["M9", 276.060, 131.280], ["M9", 276.060, 135.280], ["M9", 286.060, 223.280], ["M9", 286.060, 227.280], ["M9", 286.060, 231.280], ["M9", 286.060, 235.280], ["M9", 276.060, 223.280], ["M9", 276.060, 227.280], ["M9", 276.060, 231.280], ["M9", 276.060, 235.280], ["M9", 286.060, 323.280], ["M9", 286.060, 327.280], ["M9", 286.060, 331.280], ["M9", 286.060, 335.280], ["M9", 276.060, 323.280], ["M9", 276.060, 327.280], ["M9", 276.060, 331.280], ["M9", 276.060, 335.280], ["M9", 336.060, 73.280], ["M9", 336.060, 77.280], ["M9", 336.060, 81.280], ["M9", 336.060, 85.280], ["M9", 326.060, 73.280], ["M9", 326.060, 77.280], ["M9", 326.060, 81.280], ["M9", 326.060, 85.280], ["M9", 336.060, 173.280], ["M9", 336.060, 177.280], ["M9", 336.060, 181.280], ["M9", 336.060, 185.280], ["M9", 326.060, 173.280], ["M9", 326.060, 177.280], ["M9", 326.060, 181.280], ["M9", 326.060, 185.280], ["M9", 336.060, 273.280], ["M9", 336.060, 277.280], ["M9", 336.060, 281.280], ["M9", 336.060, 285.280], ["M9", 326.060, 273.280], ["M9", 326.060, 277.280], ["M9", 326.060, 281.280], ["M9", 326.060, 285.280], ["M9", 386.060, 23.280], ["M9", 386.060, 27.280], ["M9", 386.060, 31.280], ["M9", 386.060, 35.280], ["M9", 376.060, 23.280], ["M9", 376.060, 27.280], ["M9", 376.060, 31.280], ["M9", 376.060, 35.280], ["M9", 386.060, 123.280], ["M9", 386.060, 127.280], ["M9", 386.060, 131.280], ["M9", 386.060, 135.280], ["M9", 376.060, 123.280], ["M9", 376.060, 127.280], ["M9", 376.060, 131.280], ["M9", 376.060, 135.280], ["M9", 386.060, 223.280], ["M9", 386.060, 227.280], ["M9", 386.060, 231.280], ["M9", 386.060, 235.280], ["M9", 376.060, 223.280], ["M9", 376.060, 227.280], ["M9", 376.060, 231.280], ["M9", 376.060, 235.280], ["M9", 386.060, 323.280], ["M9", 386.060, 327.280], ["M9", 386.060, 331.280], ["M9", 386.060, 335.280], ["M9", 376.060, 323.280], ["M9", 376.060, 327.280], ["M9", 376.060, 331.280], ["M9", 376.060, 335.280], ["M9", 436.060, 73.280], ["M9", 436.060, 77.280], ["M9", 436.060, 81.280], ["M9", 436.060, 85.280], ["M9", 426.060, 73.280], ["M9", 426.060, 77.280], ["M9", 426.060, 81.280], ["M9", 426.060, 85.280], ["M9", 436.060, 173.280], ["M9", 436.060, 177.280], ["M9", 436.060, 181.280], ["M9", 436.060, 185.280], ["M9", 426.060, 173.280], ["M9", 426.060, 177.280], ["M9", 426.060, 181.280], ["M9", 426.060, 185.280], ["M9", 436.060, 273.280], ["M9", 436.060, 277.280], ["M9", 436.060, 281.280], ["M9", 436.060, 285.280], ["M9", 426.060, 273.280], ["M9", 426.060, 277.280], ["M9", 426.060, 281.280], ["M9", 426.060, 285.280], ["M9", 486.060, 23.280], ["M9", 486.060, 27.280], ["M9", 486.060, 31.280], ["M9", 486.060, 35.280], ["M9", 476.060, 23.280], ["M9", 476.060, 27.280], ["M9", 476.060, 31.280], ["M9", 476.060, 35.280], ["M9", 486.060, 123.280], ["M9", 486.060, 127.280], ["M9", 486.060, 131.280], ["M9", 486.060, 135.280], ["M9", 476.060, 123.280], ["M9", 476.060, 127.280], ["M9", 476.060, 131.280], ["M9", 476.060, 135.280], ["M9", 486.060, 223.280], ["M9", 486.060, 227.280], ["M9", 486.060, 231.280], ["M9", 486.060, 235.280], ["M9", 476.060, 223.280], ["M9", 476.060, 227.280], ["M9", 476.060, 231.280], ["M9", 476.060, 235.280], ["M9", 486.060, 323.280], ["M9", 486.060, 327.280], ["M9", 486.060, 331.280], ["M9", 486.060, 335.280], ["M9", 476.060, 323.280], ["M9", 476.060, 327.280], ["M9", 476.060, 331.280], ["M9", 476.060, 335.280], ["M9", 536.060, 73.280], ["M9", 536.060, 77.280], ["M9", 536.060, 81.280], ["M9", 536.060, 85.280], ["M9", 526.060, 73.280], ["M9", 526.060, 77.280], ["M9", 526.060, 81.280], ["M9", 526.060, 85.280], ["M9", 536.060, 173.280], ["M9", 536.060, 177.280], ["M9", 536.060, 181.280], ["M9", 536.060, 185.280], ["M9", 526.060, 173.280], ["M9", 526.060, 177.280], ["M9", 526.060, 181.280], ["M9", 526.060, 185.280], ["M9", 536.060, 273.280], ["M9", 536.060, 277.280], ["M9", 536.060, 281.280], ["M9", 536.060, 285.280], ["M9", 526.060, 273.280], ["M9", 526.060, 277.280], ["M9", 526.060, 281.280], ["M9", 526.060, 285.280], ["M9", 586.060, 23.280], ["M9", 586.060, 27.280], ["M9", 586.060, 31.280], ["M9", 586.060, 35.280], ["M9", 576.060, 23.280], ["M9", 576.060, 27.280], ["M9", 576.060, 31.280], ["M9", 576.060, 35.280], ["M9", 586.060, 123.280], ["M9", 586.060, 127.280], ["M9", 586.060, 131.280], ["M9", 586.060, 135.280], ["M9", 576.060, 123.280], ["M9", 576.060, 127.280], ["M9", 576.060, 131.280], ["M9", 576.060, 135.280], ["M9", 586.060, 223.280], ["M9", 586.060, 227.280], ["M9", 586.060, 231.280], ["M9", 586.060, 235.280], ["M9", 576.060, 223.280], ["M9", 576.060, 227.280], ["M9", 576.060, 231.280], ["M9", 576.060, 235.280], ["M9", 586.060, 323.280], ["M9", 586.060, 327.280], ["M9", 586.060, 331.280], ["M9", 586.060, 335.280], ["M9", 576.060, 323.280], ["M9", 576.060, 327.280], ["M9", 576.060, 331.280], ["M9", 576.060, 335.280], ["M9", 636.060, 73.280], ["M9", 636.060, 77.280], ["M9", 636.060, 81.280], ["M9", 636.060, 85.280], ["M9", 626.060, 73.280], ["M9", 626.060, 77.280], ["M9", 626.060, 81.280], ["M9", 626.060, 85.280], ["M9", 636.060, 173.280], ["M9", 636.060, 177.280], ["M9", 636.060, 181.280], ["M9", 636.060, 185.280], ["M9", 626.060, 173.280], ["M9", 626.060, 177.280], ["M9", 626.060, 181.280], ["M9", 626.060, 185.280], ["M9", 636.060, 273.280], ["M9", 636.060, 277.280], ["M9", 636.060, 281.280], ["M9", 636.060, 285.280], ["M9", 626.060, 273.280], ["M9", 626.060, 277.280], ["M9", 626.060, 281.280], ["M9", 626.060, 285.280], ["M9", 686.060, 23.280], ["M9", 686.060, 27.280], ["M9", 686.060, 31.280], ["M9", 686.060, 35.280], ["M9", 676.060, 23.280], ["M9", 676.060, 27.280], ["M9", 676.060, 31.280], ["M9", 676.060, 35.280], ["M9", 686.060, 123.280], ["M9", 686.060, 127.280], ["M9", 686.060, 131.280], ["M9", 686.060, 135.280], ["M9", 676.060, 123.280], ["M9", 676.060, 127.280], ["M9", 676.060, 131.280], ["M9", 676.060, 135.280], ["M9", 686.060, 223.280], ["M9", 686.060, 227.280], ["M9", 686.060, 231.280], ["M9", 686.060, 235.280], ["M9", 676.060, 223.280], ["M9", 676.060, 227.280], ["M9", 676.060, 231.280], ["M9", 676.060, 235.280], ["M9", 686.060, 323.280], ["M9", 686.060, 327.280], ["M9", 686.060, 331.280], ["M9", 686.060, 335.280], ["M9", 676.060, 323.280], ["M9", 676.060, 327.280], ["M9", 676.060, 331.280], ["M9", 676.060, 335.280]]
