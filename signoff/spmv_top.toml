# spmv_top sign-off configuration
include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"
patience = 4

[files]
synth = "build/flow/spmv_top/synth/netlist.v"
def = "build/flow/spmv_top/route.def"
gds = "build/flow/spmv_top/final.gds"

# Bump feed points, as the top's floorplan step writes them to build/flow/spmv_top/power_sources.toml
[power]
sources.VDD = [["M9", 3.240, 13.600], ["M9", 3.240, 15.600], ["M9", 3.240, 17.600], ["M9", 3.240, 19.600], ["M9", 3.240, 21.600], ["M9", 3.240, 23.600], ["M9", 3.240, 25.600], ["M9", 3.240, 27.600], ["M9", 3.240, 29.600], ["M9", 3.240, 56.800], ["M9", 3.240, 58.800], ["M9", 3.240, 60.800], ["M9", 3.240, 62.800], ["M9", 3.240, 64.800], ["M9", 3.240, 66.800], ["M9", 3.240, 68.800], ["M9", 3.240, 70.800], ["M9", 3.240, 72.800], ["M9", 3.240, 100.000], ["M9", 3.240, 102.000], ["M9", 3.240, 104.000], ["M9", 3.240, 106.000], ["M9", 3.240, 108.000], ["M9", 3.240, 110.000], ["M9", 3.240, 112.000], ["M9", 3.240, 114.000], ["M9", 3.240, 116.000], ["M9", 3.240, 143.200], ["M9", 3.240, 145.200], ["M9", 3.240, 147.200], ["M9", 3.240, 149.200], ["M9", 3.240, 151.200], ["M9", 3.240, 153.200], ["M9", 3.240, 155.200], ["M9", 3.240, 157.200], ["M9", 3.240, 159.200], ["M9", 3.240, 186.400], ["M9", 3.240, 188.400], ["M9", 3.240, 190.400], ["M9", 3.240, 192.400], ["M9", 3.240, 194.400], ["M9", 3.240, 196.400], ["M9", 3.240, 198.400], ["M9", 3.240, 200.400], ["M9", 3.240, 202.400], ["M9", 3.240, 229.600], ["M9", 3.240, 231.600], ["M9", 3.240, 233.600], ["M9", 3.240, 235.600], ["M9", 3.240, 237.600], ["M9", 3.240, 239.600], ["M9", 3.240, 241.600], ["M9", 3.240, 243.600], ["M9", 3.240, 245.600], ["M9", 3.240, 272.800], ["M9", 3.240, 274.800], ["M9", 3.240, 276.800], ["M9", 3.240, 278.800], ["M9", 3.240, 280.800], ["M9", 3.240, 282.800], ["M9", 3.240, 284.800], ["M9", 3.240, 286.800], ["M9", 3.240, 288.800], ["M9", 46.440, 13.600], ["M9", 46.440, 15.600], ["M9", 46.440, 17.600], ["M9", 46.440, 19.600], ["M9", 46.440, 21.600], ["M9", 46.440, 23.600], ["M9", 46.440, 25.600], ["M9", 46.440, 27.600], ["M9", 46.440, 29.600], ["M9", 46.440, 56.800], ["M9", 46.440, 58.800], ["M9", 46.440, 60.800], ["M9", 46.440, 62.800], ["M9", 46.440, 64.800], ["M9", 46.440, 66.800], ["M9", 46.440, 68.800], ["M9", 46.440, 70.800], ["M9", 46.440, 72.800], ["M9", 46.440, 100.000], ["M9", 46.440, 102.000], ["M9", 46.440, 104.000], ["M9", 46.440, 106.000], ["M9", 46.440, 108.000], ["M9", 46.440, 110.000], ["M9", 46.440, 112.000], ["M9", 46.440, 114.000], ["M9", 46.440, 116.000], ["M9", 46.440, 143.200], ["M9", 46.440, 145.200], ["M9", 46.440, 147.200], ["M9", 46.440, 149.200], ["M9", 46.440, 151.200], ["M9", 46.440, 153.200], ["M9", 46.440, 155.200], ["M9", 46.440, 157.200], ["M9", 46.440, 159.200], ["M9", 46.440, 186.400], ["M9", 46.440, 188.400], ["M9", 46.440, 190.400], ["M9", 46.440, 192.400], ["M9", 46.440, 194.400], ["M9", 46.440, 196.400], ["M9", 46.440, 198.400], ["M9", 46.440, 200.400], ["M9", 46.440, 202.400], ["M9", 46.440, 229.600], ["M9", 46.440, 231.600], ["M9", 46.440, 233.600], ["M9", 46.440, 235.600], ["M9", 46.440, 237.600], ["M9", 46.440, 239.600], ["M9", 46.440, 241.600], ["M9", 46.440, 243.600], ["M9", 46.440, 245.600], ["M9", 46.440, 272.800], ["M9", 46.440, 274.800], ["M9", 46.440, 276.800], ["M9", 46.440, 278.800], ["M9", 46.440, 280.800], ["M9", 46.440, 282.800], ["M9", 46.440, 284.800], ["M9", 46.440, 286.800], ["M9", 46.440, 288.800], ["M9", 89.640, 13.600], ["M9", 89.640, 15.600], ["M9", 89.640, 17.600], ["M9", 89.640, 19.600], ["M9", 89.640, 21.600], ["M9", 89.640, 23.600], ["M9", 89.640, 25.600], ["M9", 89.640, 27.600], ["M9", 89.640, 29.600], ["M9", 89.640, 56.800], ["M9", 89.640, 58.800], ["M9", 89.640, 60.800], ["M9", 89.640, 62.800], ["M9", 89.640, 64.800], ["M9", 89.640, 66.800], ["M9", 89.640, 68.800], ["M9", 89.640, 70.800], ["M9", 89.640, 72.800], ["M9", 89.640, 100.000], ["M9", 89.640, 102.000], ["M9", 89.640, 104.000], ["M9", 89.640, 106.000], ["M9", 89.640, 108.000], ["M9", 89.640, 110.000], ["M9", 89.640, 112.000], ["M9", 89.640, 114.000], ["M9", 89.640, 116.000], ["M9", 89.640, 143.200], ["M9", 89.640, 145.200], ["M9", 89.640, 147.200], ["M9", 89.640, 149.200], ["M9", 89.640, 151.200], ["M9", 89.640, 153.200], ["M9", 89.640, 155.200], ["M9", 89.640, 157.200], ["M9", 89.640, 159.200], ["M9", 89.640, 186.400], ["M9", 89.640, 188.400], ["M9", 89.640, 190.400], ["M9", 89.640, 192.400], ["M9", 89.640, 194.400], ["M9", 89.640, 196.400], ["M9", 89.640, 198.400], ["M9", 89.640, 200.400], ["M9", 89.640, 202.400], ["M9", 89.640, 229.600], ["M9", 89.640, 231.600], ["M9", 89.640, 233.600], ["M9", 89.640, 235.600], ["M9", 89.640, 237.600], ["M9", 89.640, 239.600], ["M9", 89.640, 241.600], ["M9", 89.640, 243.600], ["M9", 89.640, 245.600], ["M9", 89.640, 272.800], ["M9", 89.640, 274.800], ["M9", 89.640, 276.800], ["M9", 89.640, 278.800], ["M9", 89.640, 280.800], ["M9", 89.640, 282.800], ["M9", 89.640, 284.800], ["M9", 89.640, 286.800], ["M9", 89.640, 288.800], ["M9", 132.840, 13.600], ["M9", 132.840, 15.600], ["M9", 132.840, 17.600], ["M9", 132.840, 19.600], ["M9", 132.840, 21.600], ["M9", 132.840, 23.600], ["M9", 132.840, 25.600], ["M9", 132.840, 27.600], ["M9", 132.840, 29.600], ["M9", 132.840, 56.800], ["M9", 132.840, 58.800], ["M9", 132.840, 60.800], ["M9", 132.840, 62.800], ["M9", 132.840, 64.800], ["M9", 132.840, 66.800], ["M9", 132.840, 68.800], ["M9", 132.840, 70.800], ["M9", 132.840, 72.800], ["M9", 132.840, 100.000], ["M9", 132.840, 102.000], ["M9", 132.840, 104.000], ["M9", 132.840, 106.000], ["M9", 132.840, 108.000], ["M9", 132.840, 110.000], ["M9", 132.840, 112.000], ["M9", 132.840, 114.000], ["M9", 132.840, 116.000], ["M9", 132.840, 143.200], ["M9", 132.840, 145.200], ["M9", 132.840, 147.200], ["M9", 132.840, 149.200], ["M9", 132.840, 151.200], ["M9", 132.840, 153.200], ["M9", 132.840, 155.200], ["M9", 132.840, 157.200], ["M9", 132.840, 159.200], ["M9", 132.840, 186.400], ["M9", 132.840, 188.400], ["M9", 132.840, 190.400], ["M9", 132.840, 192.400], ["M9", 132.840, 194.400], ["M9", 132.840, 196.400], ["M9", 132.840, 198.400], ["M9", 132.840, 200.400], ["M9", 132.840, 202.400], ["M9", 132.840, 229.600], ["M9", 132.840, 231.600], ["M9", 132.840, 233.600], ["M9", 132.840, 235.600], ["M9", 132.840, 237.600], ["M9", 132.840, 239.600], ["M9", 132.840, 241.600], ["M9", 132.840, 243.600], ["M9", 132.840, 245.600], ["M9", 132.840, 272.800], ["M9", 132.840, 274.800], ["M9", 132.840, 276.800], ["M9", 132.840, 278.800], ["M9", 132.840, 280.800], ["M9", 132.840, 282.800], ["M9", 132.840, 284.800], ["M9", 132.840, 286.800], ["M9", 132.840, 288.800], ["M9", 176.040, 13.600], ["M9", 176.040, 15.600], ["M9", 176.040, 17.600], ["M9", 176.040, 19.600], ["M9", 176.040, 21.600], ["M9", 176.040, 23.600], ["M9", 176.040, 25.600], ["M9", 176.040, 27.600], ["M9", 176.040, 29.600], ["M9", 176.040, 56.800], ["M9", 176.040, 58.800], ["M9", 176.040, 60.800], ["M9", 176.040, 62.800], ["M9", 176.040, 64.800], ["M9", 176.040, 66.800], ["M9", 176.040, 68.800], ["M9", 176.040, 70.800], ["M9", 176.040, 72.800], ["M9", 176.040, 100.000], ["M9", 176.040, 102.000], ["M9", 176.040, 104.000], ["M9", 176.040, 106.000], ["M9", 176.040, 108.000], ["M9", 176.040, 110.000], ["M9", 176.040, 112.000], ["M9", 176.040, 114.000], ["M9", 176.040, 116.000], ["M9", 176.040, 143.200], ["M9", 176.040, 145.200], ["M9", 176.040, 147.200], ["M9", 176.040, 149.200], ["M9", 176.040, 151.200], ["M9", 176.040, 153.200], ["M9", 176.040, 155.200], ["M9", 176.040, 157.200], ["M9", 176.040, 159.200], ["M9", 176.040, 186.400], ["M9", 176.040, 188.400], ["M9", 176.040, 190.400], ["M9", 176.040, 192.400], ["M9", 176.040, 194.400], ["M9", 176.040, 196.400], ["M9", 176.040, 198.400], ["M9", 176.040, 200.400], ["M9", 176.040, 202.400], ["M9", 176.040, 229.600], ["M9", 176.040, 231.600], ["M9", 176.040, 233.600], ["M9", 176.040, 235.600], ["M9", 176.040, 237.600], ["M9", 176.040, 239.600], ["M9", 176.040, 241.600], ["M9", 176.040, 243.600], ["M9", 176.040, 245.600], ["M9", 176.040, 272.800], ["M9", 176.040, 274.800], ["M9", 176.040, 276.800], ["M9", 176.040, 278.800], ["M9", 176.040, 280.800], ["M9", 176.040, 282.800], ["M9", 176.040, 284.800], ["M9", 176.040, 286.800], ["M9", 176.040, 288.800], ["M9", 219.240, 13.600], ["M9", 219.240, 15.600], ["M9", 219.240, 17.600], ["M9", 219.240, 19.600], ["M9", 219.240, 21.600], ["M9", 219.240, 23.600], ["M9", 219.240, 25.600], ["M9", 219.240, 27.600], ["M9", 219.240, 29.600], ["M9", 219.240, 56.800], ["M9", 219.240, 58.800], ["M9", 219.240, 60.800], ["M9", 219.240, 62.800], ["M9", 219.240, 64.800], ["M9", 219.240, 66.800], ["M9", 219.240, 68.800], ["M9", 219.240, 70.800], ["M9", 219.240, 72.800], ["M9", 219.240, 100.000], ["M9", 219.240, 102.000], ["M9", 219.240, 104.000], ["M9", 219.240, 106.000], ["M9", 219.240, 108.000], ["M9", 219.240, 110.000], ["M9", 219.240, 112.000], ["M9", 219.240, 114.000], ["M9", 219.240, 116.000], ["M9", 219.240, 143.200], ["M9", 219.240, 145.200], ["M9", 219.240, 147.200], ["M9", 219.240, 149.200], ["M9", 219.240, 151.200], ["M9", 219.240, 153.200], ["M9", 219.240, 155.200], ["M9", 219.240, 157.200], ["M9", 219.240, 159.200], ["M9", 219.240, 186.400], ["M9", 219.240, 188.400], ["M9", 219.240, 190.400], ["M9", 219.240, 192.400], ["M9", 219.240, 194.400], ["M9", 219.240, 196.400], ["M9", 219.240, 198.400], ["M9", 219.240, 200.400], ["M9", 219.240, 202.400], ["M9", 219.240, 229.600], ["M9", 219.240, 231.600], ["M9", 219.240, 233.600], ["M9", 219.240, 235.600], ["M9", 219.240, 237.600], ["M9", 219.240, 239.600], ["M9", 219.240, 241.600], ["M9", 219.240, 243.600], ["M9", 219.240, 245.600], ["M9", 219.240, 272.800], ["M9", 219.240, 274.800], ["M9", 219.240, 276.800], ["M9", 219.240, 278.800], ["M9", 219.240, 280.800], ["M9", 219.240, 282.800], ["M9", 219.240, 284.800], ["M9", 219.240, 286.800], ["M9", 219.240, 288.800], ["M9", 262.440, 13.600], ["M9", 262.440, 15.600], ["M9", 262.440, 17.600], ["M9", 262.440, 19.600], ["M9", 262.440, 21.600], ["M9", 262.440, 23.600], ["M9", 262.440, 25.600], ["M9", 262.440, 27.600], ["M9", 262.440, 29.600], ["M9", 262.440, 56.800], ["M9", 262.440, 58.800], ["M9", 262.440, 60.800], ["M9", 262.440, 62.800], ["M9", 262.440, 64.800], ["M9", 262.440, 66.800], ["M9", 262.440, 68.800], ["M9", 262.440, 70.800], ["M9", 262.440, 72.800], ["M9", 262.440, 100.000], ["M9", 262.440, 102.000], ["M9", 262.440, 104.000], ["M9", 262.440, 106.000], ["M9", 262.440, 108.000], ["M9", 262.440, 110.000], ["M9", 262.440, 112.000], ["M9", 262.440, 114.000], ["M9", 262.440, 116.000], ["M9", 262.440, 143.200], ["M9", 262.440, 145.200], ["M9", 262.440, 147.200], ["M9", 262.440, 149.200], ["M9", 262.440, 151.200], ["M9", 262.440, 153.200], ["M9", 262.440, 155.200], ["M9", 262.440, 157.200], ["M9", 262.440, 159.200], ["M9", 262.440, 186.400], ["M9", 262.440, 188.400], ["M9", 262.440, 190.400], ["M9", 262.440, 192.400], ["M9", 262.440, 194.400], ["M9", 262.440, 196.400], ["M9", 262.440, 198.400], ["M9", 262.440, 200.400], ["M9", 262.440, 202.400], ["M9", 262.440, 229.600], ["M9", 262.440, 231.600], ["M9", 262.440, 233.600], ["M9", 262.440, 235.600], ["M9", 262.440, 237.600], ["M9", 262.440, 239.600], ["M9", 262.440, 241.600], ["M9", 262.440, 243.600], ["M9", 262.440, 245.600], ["M9", 262.440, 272.800], ["M9", 262.440, 274.800], ["M9", 262.440, 276.800], ["M9", 262.440, 278.800], ["M9", 262.440, 280.800], ["M9", 262.440, 282.800], ["M9", 262.440, 284.800], ["M9", 262.440, 286.800], ["M9", 262.440, 288.800], ["M9", 305.640, 13.600], ["M9", 305.640, 15.600], ["M9", 305.640, 17.600], ["M9", 305.640, 19.600], ["M9", 305.640, 21.600], ["M9", 305.640, 23.600], ["M9", 305.640, 25.600], ["M9", 305.640, 27.600], ["M9", 305.640, 29.600], ["M9", 305.640, 56.800], ["M9", 305.640, 58.800], ["M9", 305.640, 60.800], ["M9", 305.640, 62.800], ["M9", 305.640, 64.800], ["M9", 305.640, 66.800], ["M9", 305.640, 68.800], ["M9", 305.640, 70.800], ["M9", 305.640, 72.800], ["M9", 305.640, 100.000], ["M9", 305.640, 102.000], ["M9", 305.640, 104.000], ["M9", 305.640, 106.000], ["M9", 305.640, 108.000], ["M9", 305.640, 110.000], ["M9", 305.640, 112.000], ["M9", 305.640, 114.000], ["M9", 305.640, 116.000], ["M9", 305.640, 143.200], ["M9", 305.640, 145.200], ["M9", 305.640, 147.200], ["M9", 305.640, 149.200], ["M9", 305.640, 151.200], ["M9", 305.640, 153.200], ["M9", 305.640, 155.200], ["M9", 305.640, 157.200], ["M9", 305.640, 159.200], ["M9", 305.640, 186.400], ["M9", 305.640, 188.400], ["M9", 305.640, 190.400], ["M9", 305.640, 192.400], ["M9", 305.640, 194.400], ["M9", 305.640, 196.400], ["M9", 305.640, 198.400], ["M9", 305.640, 200.400], ["M9", 305.640, 202.400], ["M9", 305.640, 229.600], ["M9", 305.640, 231.600], ["M9", 305.640, 233.600], ["M9", 305.640, 235.600], ["M9", 305.640, 237.600], ["M9", 305.640, 239.600], ["M9", 305.640, 241.600], ["M9", 305.640, 243.600], ["M9", 305.640, 245.600], ["M9", 305.640, 272.800], ["M9", 305.640, 274.800], ["M9", 305.640, 276.800], ["M9", 305.640, 278.800], ["M9", 305.640, 280.800], ["M9", 305.640, 282.800], ["M9", 305.640, 284.800], ["M9", 305.640, 286.800], ["M9", 305.640, 288.800], ["M9", 348.840, 13.600], ["M9", 348.840, 15.600], ["M9", 348.840, 17.600], ["M9", 348.840, 19.600], ["M9", 348.840, 21.600], ["M9", 348.840, 23.600], ["M9", 348.840, 25.600], ["M9", 348.840, 27.600], ["M9", 348.840, 29.600], ["M9", 348.840, 56.800], ["M9", 348.840, 58.800], ["M9", 348.840, 60.800], ["M9", 348.840, 62.800], ["M9", 348.840, 64.800], ["M9", 348.840, 66.800], ["M9", 348.840, 68.800], ["M9", 348.840, 70.800], ["M9", 348.840, 72.800], ["M9", 348.840, 100.000], ["M9", 348.840, 102.000], ["M9", 348.840, 104.000], ["M9", 348.840, 106.000], ["M9", 348.840, 108.000], ["M9", 348.840, 110.000], ["M9", 348.840, 112.000], ["M9", 348.840, 114.000], ["M9", 348.840, 116.000], ["M9", 348.840, 143.200], ["M9", 348.840, 145.200], ["M9", 348.840, 147.200], ["M9", 348.840, 149.200], ["M9", 348.840, 151.200], ["M9", 348.840, 153.200], ["M9", 348.840, 155.200], ["M9", 348.840, 157.200], ["M9", 348.840, 159.200], ["M9", 348.840, 186.400], ["M9", 348.840, 188.400], ["M9", 348.840, 190.400], ["M9", 348.840, 192.400], ["M9", 348.840, 194.400], ["M9", 348.840, 196.400], ["M9", 348.840, 198.400], ["M9", 348.840, 200.400], ["M9", 348.840, 202.400], ["M9", 348.840, 229.600], ["M9", 348.840, 231.600], ["M9", 348.840, 233.600], ["M9", 348.840, 235.600], ["M9", 348.840, 237.600], ["M9", 348.840, 239.600], ["M9", 348.840, 241.600], ["M9", 348.840, 243.600], ["M9", 348.840, 245.600], ["M9", 348.840, 272.800], ["M9", 348.840, 274.800], ["M9", 348.840, 276.800], ["M9", 348.840, 278.800], ["M9", 348.840, 280.800], ["M9", 348.840, 282.800], ["M9", 348.840, 284.800], ["M9", 348.840, 286.800], ["M9", 348.840, 288.800], ["M9", 392.040, 13.600], ["M9", 392.040, 15.600], ["M9", 392.040, 17.600], ["M9", 392.040, 19.600], ["M9", 392.040, 21.600], ["M9", 392.040, 23.600], ["M9", 392.040, 25.600], ["M9", 392.040, 27.600], ["M9", 392.040, 29.600], ["M9", 392.040, 56.800], ["M9", 392.040, 58.800], ["M9", 392.040, 60.800], ["M9", 392.040, 62.800], ["M9", 392.040, 64.800], ["M9", 392.040, 66.800], ["M9", 392.040, 68.800], ["M9", 392.040, 70.800], ["M9", 392.040, 72.800], ["M9", 392.040, 100.000], ["M9", 392.040, 102.000], ["M9", 392.040, 104.000], ["M9", 392.040, 106.000], ["M9", 392.040, 108.000], ["M9", 392.040, 110.000], ["M9", 392.040, 112.000], ["M9", 392.040, 114.000], ["M9", 392.040, 116.000], ["M9", 392.040, 143.200], ["M9", 392.040, 145.200], ["M9", 392.040, 147.200], ["M9", 392.040, 149.200], ["M9", 392.040, 151.200], ["M9", 392.040, 153.200], ["M9", 392.040, 155.200], ["M9", 392.040, 157.200], ["M9", 392.040, 159.200], ["M9", 392.040, 186.400], ["M9", 392.040, 188.400], ["M9", 392.040, 190.400], ["M9", 392.040, 192.400], ["M9", 392.040, 194.400], ["M9", 392.040, 196.400], ["M9", 392.040, 198.400], ["M9", 392.040, 200.400], ["M9", 392.040, 202.400], ["M9", 392.040, 229.600], ["M9", 392.040, 231.600], ["M9", 392.040, 233.600], ["M9", 392.040, 235.600], ["M9", 392.040, 237.600], ["M9", 392.040, 239.600], ["M9", 392.040, 241.600], ["M9", 392.040, 243.600], ["M9", 392.040, 245.600], ["M9", 392.040, 272.800], ["M9", 392.040, 274.800], ["M9", 392.040, 276.800], ["M9", 392.040, 278.800], ["M9", 392.040, 280.800], ["M9", 392.040, 282.800], ["M9", 392.040, 284.800], ["M9", 392.040, 286.800], ["M9", 392.040, 288.800]]
sources.VSS = [["M9", 30.240, 35.200], ["M9", 30.240, 37.200], ["M9", 30.240, 39.200], ["M9", 30.240, 41.200], ["M9", 30.240, 43.200], ["M9", 30.240, 45.200], ["M9", 30.240, 47.200], ["M9", 30.240, 49.200], ["M9", 30.240, 51.200], ["M9", 30.240, 78.400], ["M9", 30.240, 80.400], ["M9", 30.240, 82.400], ["M9", 30.240, 84.400], ["M9", 30.240, 86.400], ["M9", 30.240, 88.400], ["M9", 30.240, 90.400], ["M9", 30.240, 92.400], ["M9", 30.240, 94.400], ["M9", 30.240, 121.600], ["M9", 30.240, 123.600], ["M9", 30.240, 125.600], ["M9", 30.240, 127.600], ["M9", 30.240, 129.600], ["M9", 30.240, 131.600], ["M9", 30.240, 133.600], ["M9", 30.240, 135.600], ["M9", 30.240, 137.600], ["M9", 30.240, 164.800], ["M9", 30.240, 166.800], ["M9", 30.240, 168.800], ["M9", 30.240, 170.800], ["M9", 30.240, 172.800], ["M9", 30.240, 174.800], ["M9", 30.240, 176.800], ["M9", 30.240, 178.800], ["M9", 30.240, 180.800], ["M9", 30.240, 208.000], ["M9", 30.240, 210.000], ["M9", 30.240, 212.000], ["M9", 30.240, 214.000], ["M9", 30.240, 216.000], ["M9", 30.240, 218.000], ["M9", 30.240, 220.000], ["M9", 30.240, 222.000], ["M9", 30.240, 224.000], ["M9", 30.240, 251.200], ["M9", 30.240, 253.200], ["M9", 30.240, 255.200], ["M9", 30.240, 257.200], ["M9", 30.240, 259.200], ["M9", 30.240, 261.200], ["M9", 30.240, 263.200], ["M9", 30.240, 265.200], ["M9", 30.240, 267.200], ["M9", 30.240, 294.400], ["M9", 30.240, 296.400], ["M9", 30.240, 298.400], ["M9", 30.240, 300.400], ["M9", 30.240, 302.400], ["M9", 30.240, 304.400], ["M9", 30.240, 306.400], ["M9", 30.240, 308.400], ["M9", 30.240, 310.400], ["M9", 73.440, 35.200], ["M9", 73.440, 37.200], ["M9", 73.440, 39.200], ["M9", 73.440, 41.200], ["M9", 73.440, 43.200], ["M9", 73.440, 45.200], ["M9", 73.440, 47.200], ["M9", 73.440, 49.200], ["M9", 73.440, 51.200], ["M9", 73.440, 78.400], ["M9", 73.440, 80.400], ["M9", 73.440, 82.400], ["M9", 73.440, 84.400], ["M9", 73.440, 86.400], ["M9", 73.440, 88.400], ["M9", 73.440, 90.400], ["M9", 73.440, 92.400], ["M9", 73.440, 94.400], ["M9", 73.440, 121.600], ["M9", 73.440, 123.600], ["M9", 73.440, 125.600], ["M9", 73.440, 127.600], ["M9", 73.440, 129.600], ["M9", 73.440, 131.600], ["M9", 73.440, 133.600], ["M9", 73.440, 135.600], ["M9", 73.440, 137.600], ["M9", 73.440, 164.800], ["M9", 73.440, 166.800], ["M9", 73.440, 168.800], ["M9", 73.440, 170.800], ["M9", 73.440, 172.800], ["M9", 73.440, 174.800], ["M9", 73.440, 176.800], ["M9", 73.440, 178.800], ["M9", 73.440, 180.800], ["M9", 73.440, 208.000], ["M9", 73.440, 210.000], ["M9", 73.440, 212.000], ["M9", 73.440, 214.000], ["M9", 73.440, 216.000], ["M9", 73.440, 218.000], ["M9", 73.440, 220.000], ["M9", 73.440, 222.000], ["M9", 73.440, 224.000], ["M9", 73.440, 251.200], ["M9", 73.440, 253.200], ["M9", 73.440, 255.200], ["M9", 73.440, 257.200], ["M9", 73.440, 259.200], ["M9", 73.440, 261.200], ["M9", 73.440, 263.200], ["M9", 73.440, 265.200], ["M9", 73.440, 267.200], ["M9", 73.440, 294.400], ["M9", 73.440, 296.400], ["M9", 73.440, 298.400], ["M9", 73.440, 300.400], ["M9", 73.440, 302.400], ["M9", 73.440, 304.400], ["M9", 73.440, 306.400], ["M9", 73.440, 308.400], ["M9", 73.440, 310.400], ["M9", 116.640, 35.200], ["M9", 116.640, 37.200], ["M9", 116.640, 39.200], ["M9", 116.640, 41.200], ["M9", 116.640, 43.200], ["M9", 116.640, 45.200], ["M9", 116.640, 47.200], ["M9", 116.640, 49.200], ["M9", 116.640, 51.200], ["M9", 116.640, 78.400], ["M9", 116.640, 80.400], ["M9", 116.640, 82.400], ["M9", 116.640, 84.400], ["M9", 116.640, 86.400], ["M9", 116.640, 88.400], ["M9", 116.640, 90.400], ["M9", 116.640, 92.400], ["M9", 116.640, 94.400], ["M9", 116.640, 121.600], ["M9", 116.640, 123.600], ["M9", 116.640, 125.600], ["M9", 116.640, 127.600], ["M9", 116.640, 129.600], ["M9", 116.640, 131.600], ["M9", 116.640, 133.600], ["M9", 116.640, 135.600], ["M9", 116.640, 137.600], ["M9", 116.640, 164.800], ["M9", 116.640, 166.800], ["M9", 116.640, 168.800], ["M9", 116.640, 170.800], ["M9", 116.640, 172.800], ["M9", 116.640, 174.800], ["M9", 116.640, 176.800], ["M9", 116.640, 178.800], ["M9", 116.640, 180.800], ["M9", 116.640, 208.000], ["M9", 116.640, 210.000], ["M9", 116.640, 212.000], ["M9", 116.640, 214.000], ["M9", 116.640, 216.000], ["M9", 116.640, 218.000], ["M9", 116.640, 220.000], ["M9", 116.640, 222.000], ["M9", 116.640, 224.000], ["M9", 116.640, 251.200], ["M9", 116.640, 253.200], ["M9", 116.640, 255.200], ["M9", 116.640, 257.200], ["M9", 116.640, 259.200], ["M9", 116.640, 261.200], ["M9", 116.640, 263.200], ["M9", 116.640, 265.200], ["M9", 116.640, 267.200], ["M9", 116.640, 294.400], ["M9", 116.640, 296.400], ["M9", 116.640, 298.400], ["M9", 116.640, 300.400], ["M9", 116.640, 302.400], ["M9", 116.640, 304.400], ["M9", 116.640, 306.400], ["M9", 116.640, 308.400], ["M9", 116.640, 310.400], ["M9", 159.840, 35.200], ["M9", 159.840, 37.200], ["M9", 159.840, 39.200], ["M9", 159.840, 41.200], ["M9", 159.840, 43.200], ["M9", 159.840, 45.200], ["M9", 159.840, 47.200], ["M9", 159.840, 49.200], ["M9", 159.840, 51.200], ["M9", 159.840, 78.400], ["M9", 159.840, 80.400], ["M9", 159.840, 82.400], ["M9", 159.840, 84.400], ["M9", 159.840, 86.400], ["M9", 159.840, 88.400], ["M9", 159.840, 90.400], ["M9", 159.840, 92.400], ["M9", 159.840, 94.400], ["M9", 159.840, 121.600], ["M9", 159.840, 123.600], ["M9", 159.840, 125.600], ["M9", 159.840, 127.600], ["M9", 159.840, 129.600], ["M9", 159.840, 131.600], ["M9", 159.840, 133.600], ["M9", 159.840, 135.600], ["M9", 159.840, 137.600], ["M9", 159.840, 164.800], ["M9", 159.840, 166.800], ["M9", 159.840, 168.800], ["M9", 159.840, 170.800], ["M9", 159.840, 172.800], ["M9", 159.840, 174.800], ["M9", 159.840, 176.800], ["M9", 159.840, 178.800], ["M9", 159.840, 180.800], ["M9", 159.840, 208.000], ["M9", 159.840, 210.000], ["M9", 159.840, 212.000], ["M9", 159.840, 214.000], ["M9", 159.840, 216.000], ["M9", 159.840, 218.000], ["M9", 159.840, 220.000], ["M9", 159.840, 222.000], ["M9", 159.840, 224.000], ["M9", 159.840, 251.200], ["M9", 159.840, 253.200], ["M9", 159.840, 255.200], ["M9", 159.840, 257.200], ["M9", 159.840, 259.200], ["M9", 159.840, 261.200], ["M9", 159.840, 263.200], ["M9", 159.840, 265.200], ["M9", 159.840, 267.200], ["M9", 159.840, 294.400], ["M9", 159.840, 296.400], ["M9", 159.840, 298.400], ["M9", 159.840, 300.400], ["M9", 159.840, 302.400], ["M9", 159.840, 304.400], ["M9", 159.840, 306.400], ["M9", 159.840, 308.400], ["M9", 159.840, 310.400], ["M9", 203.040, 35.200], ["M9", 203.040, 37.200], ["M9", 203.040, 39.200], ["M9", 203.040, 41.200], ["M9", 203.040, 43.200], ["M9", 203.040, 45.200], ["M9", 203.040, 47.200], ["M9", 203.040, 49.200], ["M9", 203.040, 51.200], ["M9", 203.040, 78.400], ["M9", 203.040, 80.400], ["M9", 203.040, 82.400], ["M9", 203.040, 84.400], ["M9", 203.040, 86.400], ["M9", 203.040, 88.400], ["M9", 203.040, 90.400], ["M9", 203.040, 92.400], ["M9", 203.040, 94.400], ["M9", 203.040, 121.600], ["M9", 203.040, 123.600], ["M9", 203.040, 125.600], ["M9", 203.040, 127.600], ["M9", 203.040, 129.600], ["M9", 203.040, 131.600], ["M9", 203.040, 133.600], ["M9", 203.040, 135.600], ["M9", 203.040, 137.600], ["M9", 203.040, 164.800], ["M9", 203.040, 166.800], ["M9", 203.040, 168.800], ["M9", 203.040, 170.800], ["M9", 203.040, 172.800], ["M9", 203.040, 174.800], ["M9", 203.040, 176.800], ["M9", 203.040, 178.800], ["M9", 203.040, 180.800], ["M9", 203.040, 208.000], ["M9", 203.040, 210.000], ["M9", 203.040, 212.000], ["M9", 203.040, 214.000], ["M9", 203.040, 216.000], ["M9", 203.040, 218.000], ["M9", 203.040, 220.000], ["M9", 203.040, 222.000], ["M9", 203.040, 224.000], ["M9", 203.040, 251.200], ["M9", 203.040, 253.200], ["M9", 203.040, 255.200], ["M9", 203.040, 257.200], ["M9", 203.040, 259.200], ["M9", 203.040, 261.200], ["M9", 203.040, 263.200], ["M9", 203.040, 265.200], ["M9", 203.040, 267.200], ["M9", 203.040, 294.400], ["M9", 203.040, 296.400], ["M9", 203.040, 298.400], ["M9", 203.040, 300.400], ["M9", 203.040, 302.400], ["M9", 203.040, 304.400], ["M9", 203.040, 306.400], ["M9", 203.040, 308.400], ["M9", 203.040, 310.400], ["M9", 246.240, 35.200], ["M9", 246.240, 37.200], ["M9", 246.240, 39.200], ["M9", 246.240, 41.200], ["M9", 246.240, 43.200], ["M9", 246.240, 45.200], ["M9", 246.240, 47.200], ["M9", 246.240, 49.200], ["M9", 246.240, 51.200], ["M9", 246.240, 78.400], ["M9", 246.240, 80.400], ["M9", 246.240, 82.400], ["M9", 246.240, 84.400], ["M9", 246.240, 86.400], ["M9", 246.240, 88.400], ["M9", 246.240, 90.400], ["M9", 246.240, 92.400], ["M9", 246.240, 94.400], ["M9", 246.240, 121.600], ["M9", 246.240, 123.600], ["M9", 246.240, 125.600], ["M9", 246.240, 127.600], ["M9", 246.240, 129.600], ["M9", 246.240, 131.600], ["M9", 246.240, 133.600], ["M9", 246.240, 135.600], ["M9", 246.240, 137.600], ["M9", 246.240, 164.800], ["M9", 246.240, 166.800], ["M9", 246.240, 168.800], ["M9", 246.240, 170.800], ["M9", 246.240, 172.800], ["M9", 246.240, 174.800], ["M9", 246.240, 176.800], ["M9", 246.240, 178.800], ["M9", 246.240, 180.800], ["M9", 246.240, 208.000], ["M9", 246.240, 210.000], ["M9", 246.240, 212.000], ["M9", 246.240, 214.000], ["M9", 246.240, 216.000], ["M9", 246.240, 218.000], ["M9", 246.240, 220.000], ["M9", 246.240, 222.000], ["M9", 246.240, 224.000], ["M9", 246.240, 251.200], ["M9", 246.240, 253.200], ["M9", 246.240, 255.200], ["M9", 246.240, 257.200], ["M9", 246.240, 259.200], ["M9", 246.240, 261.200], ["M9", 246.240, 263.200], ["M9", 246.240, 265.200], ["M9", 246.240, 267.200], ["M9", 246.240, 294.400], ["M9", 246.240, 296.400], ["M9", 246.240, 298.400], ["M9", 246.240, 300.400], ["M9", 246.240, 302.400], ["M9", 246.240, 304.400], ["M9", 246.240, 306.400], ["M9", 246.240, 308.400], ["M9", 246.240, 310.400], ["M9", 289.440, 35.200], ["M9", 289.440, 37.200], ["M9", 289.440, 39.200], ["M9", 289.440, 41.200], ["M9", 289.440, 43.200], ["M9", 289.440, 45.200], ["M9", 289.440, 47.200], ["M9", 289.440, 49.200], ["M9", 289.440, 51.200], ["M9", 289.440, 78.400], ["M9", 289.440, 80.400], ["M9", 289.440, 82.400], ["M9", 289.440, 84.400], ["M9", 289.440, 86.400], ["M9", 289.440, 88.400], ["M9", 289.440, 90.400], ["M9", 289.440, 92.400], ["M9", 289.440, 94.400], ["M9", 289.440, 121.600], ["M9", 289.440, 123.600], ["M9", 289.440, 125.600], ["M9", 289.440, 127.600], ["M9", 289.440, 129.600], ["M9", 289.440, 131.600], ["M9", 289.440, 133.600], ["M9", 289.440, 135.600], ["M9", 289.440, 137.600], ["M9", 289.440, 164.800], ["M9", 289.440, 166.800], ["M9", 289.440, 168.800], ["M9", 289.440, 170.800], ["M9", 289.440, 172.800], ["M9", 289.440, 174.800], ["M9", 289.440, 176.800], ["M9", 289.440, 178.800], ["M9", 289.440, 180.800], ["M9", 289.440, 208.000], ["M9", 289.440, 210.000], ["M9", 289.440, 212.000], ["M9", 289.440, 214.000], ["M9", 289.440, 216.000], ["M9", 289.440, 218.000], ["M9", 289.440, 220.000], ["M9", 289.440, 222.000], ["M9", 289.440, 224.000], ["M9", 289.440, 251.200], ["M9", 289.440, 253.200], ["M9", 289.440, 255.200], ["M9", 289.440, 257.200], ["M9", 289.440, 259.200], ["M9", 289.440, 261.200], ["M9", 289.440, 263.200], ["M9", 289.440, 265.200], ["M9", 289.440, 267.200], ["M9", 289.440, 294.400], ["M9", 289.440, 296.400], ["M9", 289.440, 298.400], ["M9", 289.440, 300.400], ["M9", 289.440, 302.400], ["M9", 289.440, 304.400], ["M9", 289.440, 306.400], ["M9", 289.440, 308.400], ["M9", 289.440, 310.400], ["M9", 332.640, 35.200], ["M9", 332.640, 37.200], ["M9", 332.640, 39.200], ["M9", 332.640, 41.200], ["M9", 332.640, 43.200], ["M9", 332.640, 45.200], ["M9", 332.640, 47.200], ["M9", 332.640, 49.200], ["M9", 332.640, 51.200], ["M9", 332.640, 78.400], ["M9", 332.640, 80.400], ["M9", 332.640, 82.400], ["M9", 332.640, 84.400], ["M9", 332.640, 86.400], ["M9", 332.640, 88.400], ["M9", 332.640, 90.400], ["M9", 332.640, 92.400], ["M9", 332.640, 94.400], ["M9", 332.640, 121.600], ["M9", 332.640, 123.600], ["M9", 332.640, 125.600], ["M9", 332.640, 127.600], ["M9", 332.640, 129.600], ["M9", 332.640, 131.600], ["M9", 332.640, 133.600], ["M9", 332.640, 135.600], ["M9", 332.640, 137.600], ["M9", 332.640, 164.800], ["M9", 332.640, 166.800], ["M9", 332.640, 168.800], ["M9", 332.640, 170.800], ["M9", 332.640, 172.800], ["M9", 332.640, 174.800], ["M9", 332.640, 176.800], ["M9", 332.640, 178.800], ["M9", 332.640, 180.800], ["M9", 332.640, 208.000], ["M9", 332.640, 210.000], ["M9", 332.640, 212.000], ["M9", 332.640, 214.000], ["M9", 332.640, 216.000], ["M9", 332.640, 218.000], ["M9", 332.640, 220.000], ["M9", 332.640, 222.000], ["M9", 332.640, 224.000], ["M9", 332.640, 251.200], ["M9", 332.640, 253.200], ["M9", 332.640, 255.200], ["M9", 332.640, 257.200], ["M9", 332.640, 259.200], ["M9", 332.640, 261.200], ["M9", 332.640, 263.200], ["M9", 332.640, 265.200], ["M9", 332.640, 267.200], ["M9", 332.640, 294.400], ["M9", 332.640, 296.400], ["M9", 332.640, 298.400], ["M9", 332.640, 300.400], ["M9", 332.640, 302.400], ["M9", 332.640, 304.400], ["M9", 332.640, 306.400], ["M9", 332.640, 308.400], ["M9", 332.640, 310.400], ["M9", 375.840, 35.200], ["M9", 375.840, 37.200], ["M9", 375.840, 39.200], ["M9", 375.840, 41.200], ["M9", 375.840, 43.200], ["M9", 375.840, 45.200], ["M9", 375.840, 47.200], ["M9", 375.840, 49.200], ["M9", 375.840, 51.200], ["M9", 375.840, 78.400], ["M9", 375.840, 80.400], ["M9", 375.840, 82.400], ["M9", 375.840, 84.400], ["M9", 375.840, 86.400], ["M9", 375.840, 88.400], ["M9", 375.840, 90.400], ["M9", 375.840, 92.400], ["M9", 375.840, 94.400], ["M9", 375.840, 121.600], ["M9", 375.840, 123.600], ["M9", 375.840, 125.600], ["M9", 375.840, 127.600], ["M9", 375.840, 129.600], ["M9", 375.840, 131.600], ["M9", 375.840, 133.600], ["M9", 375.840, 135.600], ["M9", 375.840, 137.600], ["M9", 375.840, 164.800], ["M9", 375.840, 166.800], ["M9", 375.840, 168.800], ["M9", 375.840, 170.800], ["M9", 375.840, 172.800], ["M9", 375.840, 174.800], ["M9", 375.840, 176.800], ["M9", 375.840, 178.800], ["M9", 375.840, 180.800], ["M9", 375.840, 208.000], ["M9", 375.840, 210.000], ["M9", 375.840, 212.000], ["M9", 375.840, 214.000], ["M9", 375.840, 216.000], ["M9", 375.840, 218.000], ["M9", 375.840, 220.000], ["M9", 375.840, 222.000], ["M9", 375.840, 224.000], ["M9", 375.840, 251.200], ["M9", 375.840, 253.200], ["M9", 375.840, 255.200], ["M9", 375.840, 257.200], ["M9", 375.840, 259.200], ["M9", 375.840, 261.200], ["M9", 375.840, 263.200], ["M9", 375.840, 265.200], ["M9", 375.840, 267.200], ["M9", 375.840, 294.400], ["M9", 375.840, 296.400], ["M9", 375.840, 298.400], ["M9", 375.840, 300.400], ["M9", 375.840, 302.400], ["M9", 375.840, 304.400], ["M9", 375.840, 306.400], ["M9", 375.840, 308.400], ["M9", 375.840, 310.400]]

[[mode]]
name = "func"
sdc = ["constraints/spmv_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "spmv_part"
lef = "build/flow/spmv_part/views/spmv_part.lef"
gds = "build/flow/spmv_part/final.gds"
lib = { slow = "build/flow/spmv_part/views/spmv_part_ss.lib", fast = "build/flow/spmv_part/views/spmv_part_ff.lib", typical = "build/flow/spmv_part/views/spmv_part_tt.lib" }

# scan is stitched after placement; the RTL ties the top's own outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are added by the flow after synthesis"

# The address phase must be taken in the first hclk cycle after hresetn rises, so its registers
# use the pin as a synchronous reset; AHB-Lite releases hresetn synchronously to hclk.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.data_phase", "u_regs.phase_error", "u_regs.phase_lanes", "u_regs.phase_listed", "u_regs.phase_word", "u_regs.phase_write"]
modes = ["func"]
reason = "hresetn is released synchronously to hclk by the bus; these address-phase registers take it as a synchronous reset, and the reset and the crossing runs of the testbench cover a transfer in the first cycle after release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "board resets, asserted asynchronously and released through a reset synchronizer of their own domain; each also clears at once the first stage of the other domain's three-stage synchronizer of its reset, and only that synchronizer's last stage reaches the other domain's logic"

# AHB-Lite inputs that the slave reads by design of the interface, not by omission
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bursts are taken as single transfers and protection and lock are ignored; IDLE and BUSY differ only in htrans[0] and both are answered alike; no register has a writable bit above 15"

# The shift mode times each reset pin against its own clock, so only the clears of the other domain's first stage cross
[[crossing]]
scheme = "reset"
from = ["hresetn", "rst_n"]
to = ["u_cdc.u_fabric_up_sync.stage0", "u_cdc.u_core_up_sync.stage0"]
modes = ["shift"]
reason = "each reset pin clears at once the first stage of the other domain's three-stage synchronizer of that reset, and the two stages after it bring the assertion and the release to the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack", "u_cdc.config_req", "u_cdc.status_ack", "u_cdc.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, through two-stage synchronizers that neither reset clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_fabric_reset.stage2"]
reason = "each domain's synchronized reset tells the other side that its partner has left reset, through three stages in the other clock, the first cleared at once by the partner's reset pin; the other side runs its handshakes only while the last stage is high, so a reset of either side is seen at an edge of the other side's clock, even one that was stopped through the reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_payload"]
to = ["u_cdc.copy_tag", "u_cdc.copy_wanted_seen", "u_cdc.expect_tag", "u_cdc.status_busy", "u_cdc.status_dropped", "u_cdc.status_error", "u_cdc.status_jobs", "u_cdc.status_ready"]
reason = "status words loaded by the core only when it raises its request, after the fabric has let go of the last one, and kept unchanged through a reset of either side; the fabric captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_payload"]
to = ["u_cdc.cfg_cols_m1", "u_cdc.cfg_rows_m1", "u_cdc.core_tag", "u_cdc.dropped", "u_cdc.error_bits"]
reason = "configuration, tag and clear bits loaded by the fabric only when it raises its request, after the core has let go of the last one, and kept unchanged through a reset of either side; the core captures them on the synchronized request, with an enable that changes only at clk edges"
