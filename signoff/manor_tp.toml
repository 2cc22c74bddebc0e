include = "signoff/manor_tp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/manor_tp/synth.v"
odb = "build/manor_tp/final.odb"
gds = "build/manor_tp/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "manor_tile"
lef = "build/manor_tile/views/manor_tile.lef"
gds = "build/manor_tile/final.gds"
lib = { slow = "build/manor_tile/views/manor_tile_slow.lib", typical = "build/manor_tile/views/manor_tile_typical.lib", fast = "build/manor_tile/views/manor_tile_fast.lib" }

# bump feed points as flow/top/pdn.tcl writes them: on each M9 strap inside each 16 um bump square
[power]
sources.VDD = [["M9", 16.5, 202.6], ["M9", 16.5, 208.6], ["M9", 16.5, 214.6], ["M9", 20.5, 202.6], ["M9", 20.5, 208.6], ["M9", 20.5, 214.6], ["M9", 24.5, 202.6], ["M9", 24.5, 208.6], ["M9", 24.5, 214.6], ["M9", 28.5, 202.6], ["M9", 28.5, 208.6], ["M9", 28.5, 214.6], ["M9", 16.5, 157.6], ["M9", 16.5, 163.6], ["M9", 16.5, 169.6], ["M9", 20.5, 157.6], ["M9", 20.5, 163.6], ["M9", 20.5, 169.6], ["M9", 24.5, 157.6], ["M9", 24.5, 163.6], ["M9", 24.5, 169.6], ["M9", 28.5, 157.6], ["M9", 28.5, 163.6], ["M9", 28.5, 169.6], ["M9", 16.5, 112.6], ["M9", 16.5, 118.6], ["M9", 16.5, 124.6], ["M9", 20.5, 112.6], ["M9", 20.5, 118.6], ["M9", 20.5, 124.6], ["M9", 24.5, 112.6], ["M9", 24.5, 118.6], ["M9", 24.5, 124.6], ["M9", 28.5, 112.6], ["M9", 28.5, 118.6], ["M9", 28.5, 124.6], ["M9", 16.5, 67.6], ["M9", 16.5, 73.6], ["M9", 16.5, 79.6], ["M9", 20.5, 67.6], ["M9", 20.5, 73.6], ["M9", 20.5, 79.6], ["M9", 24.5, 67.6], ["M9", 24.5, 73.6], ["M9", 24.5, 79.6], ["M9", 28.5, 67.6], ["M9", 28.5, 73.6], ["M9", 28.5, 79.6], ["M9", 16.5, 22.6], ["M9", 16.5, 28.6], ["M9", 16.5, 34.6], ["M9", 20.5, 22.6], ["M9", 20.5, 28.6], ["M9", 20.5, 34.6], ["M9", 24.5, 22.6], ["M9", 24.5, 28.6], ["M9", 24.5, 34.6], ["M9", 28.5, 22.6], ["M9", 28.5, 28.6], ["M9", 28.5, 34.6], ["M9", 106.5, 202.6], ["M9", 106.5, 208.6], ["M9", 106.5, 214.6], ["M9", 110.5, 202.6], ["M9", 110.5, 208.6], ["M9", 110.5, 214.6], ["M9", 114.5, 202.6], ["M9", 114.5, 208.6], ["M9", 114.5, 214.6], ["M9", 118.5, 202.6], ["M9", 118.5, 208.6], ["M9", 118.5, 214.6], ["M9", 106.5, 157.6], ["M9", 106.5, 163.6], ["M9", 106.5, 169.6], ["M9", 110.5, 157.6], ["M9", 110.5, 163.6], ["M9", 110.5, 169.6], ["M9", 114.5, 157.6], ["M9", 114.5, 163.6], ["M9", 114.5, 169.6], ["M9", 118.5, 157.6], ["M9", 118.5, 163.6], ["M9", 118.5, 169.6], ["M9", 106.5, 112.6], ["M9", 106.5, 118.6], ["M9", 106.5, 124.6], ["M9", 110.5, 112.6], ["M9", 110.5, 118.6], ["M9", 110.5, 124.6], ["M9", 114.5, 112.6], ["M9", 114.5, 118.6], ["M9", 114.5, 124.6], ["M9", 118.5, 112.6], ["M9", 118.5, 118.6], ["M9", 118.5, 124.6], ["M9", 106.5, 67.6], ["M9", 106.5, 73.6], ["M9", 106.5, 79.6], ["M9", 110.5, 67.6], ["M9", 110.5, 73.6], ["M9", 110.5, 79.6], ["M9", 114.5, 67.6], ["M9", 114.5, 73.6], ["M9", 114.5, 79.6], ["M9", 118.5, 67.6], ["M9", 118.5, 73.6], ["M9", 118.5, 79.6], ["M9", 106.5, 22.6], ["M9", 106.5, 28.6], ["M9", 106.5, 34.6], ["M9", 110.5, 22.6], ["M9", 110.5, 28.6], ["M9", 110.5, 34.6], ["M9", 114.5, 22.6], ["M9", 114.5, 28.6], ["M9", 114.5, 34.6], ["M9", 118.5, 22.6], ["M9", 118.5, 28.6], ["M9", 118.5, 34.6], ["M9", 196.5, 202.6], ["M9", 196.5, 208.6], ["M9", 196.5, 214.6], ["M9", 200.5, 202.6], ["M9", 200.5, 208.6], ["M9", 200.5, 214.6], ["M9", 204.5, 202.6], ["M9", 204.5, 208.6], ["M9", 204.5, 214.6], ["M9", 208.5, 202.6], ["M9", 208.5, 208.6], ["M9", 208.5, 214.6], ["M9", 196.5, 157.6], ["M9", 196.5, 163.6], ["M9", 196.5, 169.6], ["M9", 200.5, 157.6], ["M9", 200.5, 163.6], ["M9", 200.5, 169.6], ["M9", 204.5, 157.6], ["M9", 204.5, 163.6], ["M9", 204.5, 169.6], ["M9", 208.5, 157.6], ["M9", 208.5, 163.6], ["M9", 208.5, 169.6], ["M9", 196.5, 112.6], ["M9", 196.5, 118.6], ["M9", 196.5, 124.6], ["M9", 200.5, 112.6], ["M9", 200.5, 118.6], ["M9", 200.5, 124.6], ["M9", 204.5, 112.6], ["M9", 204.5, 118.6], ["M9", 204.5, 124.6], ["M9", 208.5, 112.6], ["M9", 208.5, 118.6], ["M9", 208.5, 124.6], ["M9", 196.5, 67.6], ["M9", 196.5, 73.6], ["M9", 196.5, 79.6], ["M9", 200.5, 67.6], ["M9", 200.5, 73.6], ["M9", 200.5, 79.6], ["M9", 204.5, 67.6], ["M9", 204.5, 73.6], ["M9", 204.5, 79.6], ["M9", 208.5, 67.6], ["M9", 208.5, 73.6], ["M9", 208.5, 79.6], ["M9", 196.5, 22.6], ["M9", 196.5, 28.6], ["M9", 196.5, 34.6], ["M9", 200.5, 22.6], ["M9", 200.5, 28.6], ["M9", 200.5, 34.6], ["M9", 204.5, 22.6], ["M9", 204.5, 28.6], ["M9", 204.5, 34.6], ["M9", 208.5, 22.6], ["M9", 208.5, 28.6], ["M9", 208.5, 34.6], ["M9", 286.5, 202.6], ["M9", 286.5, 208.6], ["M9", 286.5, 214.6], ["M9", 290.5, 202.6], ["M9", 290.5, 208.6], ["M9", 290.5, 214.6], ["M9", 294.5, 202.6], ["M9", 294.5, 208.6], ["M9", 294.5, 214.6], ["M9", 298.5, 202.6], ["M9", 298.5, 208.6], ["M9", 298.5, 214.6], ["M9", 286.5, 157.6], ["M9", 286.5, 163.6], ["M9", 286.5, 169.6], ["M9", 290.5, 157.6], ["M9", 290.5, 163.6], ["M9", 290.5, 169.6], ["M9", 294.5, 157.6], ["M9", 294.5, 163.6], ["M9", 294.5, 169.6], ["M9", 298.5, 157.6], ["M9", 298.5, 163.6], ["M9", 298.5, 169.6], ["M9", 286.5, 112.6], ["M9", 286.5, 118.6], ["M9", 286.5, 124.6], ["M9", 290.5, 112.6], ["M9", 290.5, 118.6], ["M9", 290.5, 124.6], ["M9", 294.5, 112.6], ["M9", 294.5, 118.6], ["M9", 294.5, 124.6], ["M9", 298.5, 112.6], ["M9", 298.5, 118.6], ["M9", 298.5, 124.6], ["M9", 286.5, 67.6], ["M9", 286.5, 73.6], ["M9", 286.5, 79.6], ["M9", 290.5, 67.6], ["M9", 290.5, 73.6], ["M9", 290.5, 79.6], ["M9", 294.5, 67.6], ["M9", 294.5, 73.6], ["M9", 294.5, 79.6], ["M9", 298.5, 67.6], ["M9", 298.5, 73.6], ["M9", 298.5, 79.6], ["M9", 286.5, 22.6], ["M9", 286.5, 28.6], ["M9", 286.5, 34.6], ["M9", 290.5, 22.6], ["M9", 290.5, 28.6], ["M9", 290.5, 34.6], ["M9", 294.5, 22.6], ["M9", 294.5, 28.6], ["M9", 294.5, 34.6], ["M9", 298.5, 22.6], ["M9", 298.5, 28.6], ["M9", 298.5, 34.6], ["M9", 376.5, 202.6], ["M9", 376.5, 208.6], ["M9", 376.5, 214.6], ["M9", 380.5, 202.6], ["M9", 380.5, 208.6], ["M9", 380.5, 214.6], ["M9", 384.5, 202.6], ["M9", 384.5, 208.6], ["M9", 384.5, 214.6], ["M9", 388.5, 202.6], ["M9", 388.5, 208.6], ["M9", 388.5, 214.6], ["M9", 376.5, 157.6], ["M9", 376.5, 163.6], ["M9", 376.5, 169.6], ["M9", 380.5, 157.6], ["M9", 380.5, 163.6], ["M9", 380.5, 169.6], ["M9", 384.5, 157.6], ["M9", 384.5, 163.6], ["M9", 384.5, 169.6], ["M9", 388.5, 157.6], ["M9", 388.5, 163.6], ["M9", 388.5, 169.6], ["M9", 376.5, 112.6], ["M9", 376.5, 118.6], ["M9", 376.5, 124.6], ["M9", 380.5, 112.6], ["M9", 380.5, 118.6], ["M9", 380.5, 124.6], ["M9", 384.5, 112.6], ["M9", 384.5, 118.6], ["M9", 384.5, 124.6], ["M9", 388.5, 112.6], ["M9", 388.5, 118.6], ["M9", 388.5, 124.6], ["M9", 376.5, 67.6], ["M9", 376.5, 73.6], ["M9", 376.5, 79.6], ["M9", 380.5, 67.6], ["M9", 380.5, 73.6], ["M9", 380.5, 79.6], ["M9", 384.5, 67.6], ["M9", 384.5, 73.6], ["M9", 384.5, 79.6], ["M9", 388.5, 67.6], ["M9", 388.5, 73.6], ["M9", 388.5, 79.6], ["M9", 376.5, 22.6], ["M9", 376.5, 28.6], ["M9", 376.5, 34.6], ["M9", 380.5, 22.6], ["M9", 380.5, 28.6], ["M9", 380.5, 34.6], ["M9", 384.5, 22.6], ["M9", 384.5, 28.6], ["M9", 384.5, 34.6], ["M9", 388.5, 22.6], ["M9", 388.5, 28.6], ["M9", 388.5, 34.6], ["M9", 466.5, 202.6], ["M9", 466.5, 208.6], ["M9", 466.5, 214.6], ["M9", 470.5, 202.6], ["M9", 470.5, 208.6], ["M9", 470.5, 214.6], ["M9", 474.5, 202.6], ["M9", 474.5, 208.6], ["M9", 474.5, 214.6], ["M9", 478.5, 202.6], ["M9", 478.5, 208.6], ["M9", 478.5, 214.6], ["M9", 466.5, 157.6], ["M9", 466.5, 163.6], ["M9", 466.5, 169.6], ["M9", 470.5, 157.6], ["M9", 470.5, 163.6], ["M9", 470.5, 169.6], ["M9", 474.5, 157.6], ["M9", 474.5, 163.6], ["M9", 474.5, 169.6], ["M9", 478.5, 157.6], ["M9", 478.5, 163.6], ["M9", 478.5, 169.6], ["M9", 466.5, 112.6], ["M9", 466.5, 118.6], ["M9", 466.5, 124.6], ["M9", 470.5, 112.6], ["M9", 470.5, 118.6], ["M9", 470.5, 124.6], ["M9", 474.5, 112.6], ["M9", 474.5, 118.6], ["M9", 474.5, 124.6], ["M9", 478.5, 112.6], ["M9", 478.5, 118.6], ["M9", 478.5, 124.6], ["M9", 466.5, 67.6], ["M9", 466.5, 73.6], ["M9", 466.5, 79.6], ["M9", 470.5, 67.6], ["M9", 470.5, 73.6], ["M9", 470.5, 79.6], ["M9", 474.5, 67.6], ["M9", 474.5, 73.6], ["M9", 474.5, 79.6], ["M9", 478.5, 67.6], ["M9", 478.5, 73.6], ["M9", 478.5, 79.6], ["M9", 466.5, 22.6], ["M9", 466.5, 28.6], ["M9", 466.5, 34.6], ["M9", 470.5, 22.6], ["M9", 470.5, 28.6], ["M9", 470.5, 34.6], ["M9", 474.5, 22.6], ["M9", 474.5, 28.6], ["M9", 474.5, 34.6], ["M9", 478.5, 22.6], ["M9", 478.5, 28.6], ["M9", 478.5, 34.6], ["M9", 556.5, 202.6], ["M9", 556.5, 208.6], ["M9", 556.5, 214.6], ["M9", 560.5, 202.6], ["M9", 560.5, 208.6], ["M9", 560.5, 214.6], ["M9", 564.5, 202.6], ["M9", 564.5, 208.6], ["M9", 564.5, 214.6], ["M9", 568.5, 202.6], ["M9", 568.5, 208.6], ["M9", 568.5, 214.6], ["M9", 556.5, 157.6], ["M9", 556.5, 163.6], ["M9", 556.5, 169.6], ["M9", 560.5, 157.6], ["M9", 560.5, 163.6], ["M9", 560.5, 169.6], ["M9", 564.5, 157.6], ["M9", 564.5, 163.6], ["M9", 564.5, 169.6], ["M9", 568.5, 157.6], ["M9", 568.5, 163.6], ["M9", 568.5, 169.6], ["M9", 556.5, 112.6], ["M9", 556.5, 118.6], ["M9", 556.5, 124.6], ["M9", 560.5, 112.6], ["M9", 560.5, 118.6], ["M9", 560.5, 124.6], ["M9", 564.5, 112.6], ["M9", 564.5, 118.6], ["M9", 564.5, 124.6], ["M9", 568.5, 112.6], ["M9", 568.5, 118.6], ["M9", 568.5, 124.6], ["M9", 556.5, 67.6], ["M9", 556.5, 73.6], ["M9", 556.5, 79.6], ["M9", 560.5, 67.6], ["M9", 560.5, 73.6], ["M9", 560.5, 79.6], ["M9", 564.5, 67.6], ["M9", 564.5, 73.6], ["M9", 564.5, 79.6], ["M9", 568.5, 67.6], ["M9", 568.5, 73.6], ["M9", 568.5, 79.6], ["M9", 556.5, 22.6], ["M9", 556.5, 28.6], ["M9", 556.5, 34.6], ["M9", 560.5, 22.6], ["M9", 560.5, 28.6], ["M9", 560.5, 34.6], ["M9", 564.5, 22.6], ["M9", 564.5, 28.6], ["M9", 564.5, 34.6], ["M9", 568.5, 22.6], ["M9", 568.5, 28.6], ["M9", 568.5, 34.6], ["M9", 646.5, 202.6], ["M9", 646.5, 208.6], ["M9", 646.5, 214.6], ["M9", 650.5, 202.6], ["M9", 650.5, 208.6], ["M9", 650.5, 214.6], ["M9", 654.5, 202.6], ["M9", 654.5, 208.6], ["M9", 654.5, 214.6], ["M9", 658.5, 202.6], ["M9", 658.5, 208.6], ["M9", 658.5, 214.6], ["M9", 646.5, 157.6], ["M9", 646.5, 163.6], ["M9", 646.5, 169.6], ["M9", 650.5, 157.6], ["M9", 650.5, 163.6], ["M9", 650.5, 169.6], ["M9", 654.5, 157.6], ["M9", 654.5, 163.6], ["M9", 654.5, 169.6], ["M9", 658.5, 157.6], ["M9", 658.5, 163.6], ["M9", 658.5, 169.6], ["M9", 646.5, 112.6], ["M9", 646.5, 118.6], ["M9", 646.5, 124.6], ["M9", 650.5, 112.6], ["M9", 650.5, 118.6], ["M9", 650.5, 124.6], ["M9", 654.5, 112.6], ["M9", 654.5, 118.6], ["M9", 654.5, 124.6], ["M9", 658.5, 112.6], ["M9", 658.5, 118.6], ["M9", 658.5, 124.6], ["M9", 646.5, 67.6], ["M9", 646.5, 73.6], ["M9", 646.5, 79.6], ["M9", 650.5, 67.6], ["M9", 650.5, 73.6], ["M9", 650.5, 79.6], ["M9", 654.5, 67.6], ["M9", 654.5, 73.6], ["M9", 654.5, 79.6], ["M9", 658.5, 67.6], ["M9", 658.5, 73.6], ["M9", 658.5, 79.6], ["M9", 646.5, 22.6], ["M9", 646.5, 28.6], ["M9", 646.5, 34.6], ["M9", 650.5, 22.6], ["M9", 650.5, 28.6], ["M9", 650.5, 34.6], ["M9", 654.5, 22.6], ["M9", 654.5, 28.6], ["M9", 654.5, 34.6], ["M9", 658.5, 22.6], ["M9", 658.5, 28.6], ["M9", 658.5, 34.6], ["M9", 736.5, 202.6], ["M9", 736.5, 208.6], ["M9", 736.5, 214.6], ["M9", 740.5, 202.6], ["M9", 740.5, 208.6], ["M9", 740.5, 214.6], ["M9", 744.5, 202.6], ["M9", 744.5, 208.6], ["M9", 744.5, 214.6], ["M9", 748.5, 202.6], ["M9", 748.5, 208.6], ["M9", 748.5, 214.6], ["M9", 736.5, 157.6], ["M9", 736.5, 163.6], ["M9", 736.5, 169.6], ["M9", 740.5, 157.6], ["M9", 740.5, 163.6], ["M9", 740.5, 169.6], ["M9", 744.5, 157.6], ["M9", 744.5, 163.6], ["M9", 744.5, 169.6], ["M9", 748.5, 157.6], ["M9", 748.5, 163.6], ["M9", 748.5, 169.6], ["M9", 736.5, 112.6], ["M9", 736.5, 118.6], ["M9", 736.5, 124.6], ["M9", 740.5, 112.6], ["M9", 740.5, 118.6], ["M9", 740.5, 124.6], ["M9", 744.5, 112.6], ["M9", 744.5, 118.6], ["M9", 744.5, 124.6], ["M9", 748.5, 112.6], ["M9", 748.5, 118.6], ["M9", 748.5, 124.6], ["M9", 736.5, 67.6], ["M9", 736.5, 73.6], ["M9", 736.5, 79.6], ["M9", 740.5, 67.6], ["M9", 740.5, 73.6], ["M9", 740.5, 79.6], ["M9", 744.5, 67.6], ["M9", 744.5, 73.6], ["M9", 744.5, 79.6], ["M9", 748.5, 67.6], ["M9", 748.5, 73.6], ["M9", 748.5, 79.6], ["M9", 736.5, 22.6], ["M9", 736.5, 28.6], ["M9", 736.5, 34.6], ["M9", 740.5, 22.6], ["M9", 740.5, 28.6], ["M9", 740.5, 34.6], ["M9", 744.5, 22.6], ["M9", 744.5, 28.6], ["M9", 744.5, 34.6], ["M9", 748.5, 22.6], ["M9", 748.5, 28.6], ["M9", 748.5, 34.6], ["M9", 826.5, 202.6], ["M9", 826.5, 208.6], ["M9", 826.5, 214.6], ["M9", 830.5, 202.6], ["M9", 830.5, 208.6], ["M9", 830.5, 214.6], ["M9", 834.5, 202.6], ["M9", 834.5, 208.6], ["M9", 834.5, 214.6], ["M9", 838.5, 202.6], ["M9", 838.5, 208.6], ["M9", 838.5, 214.6], ["M9", 826.5, 157.6], ["M9", 826.5, 163.6], ["M9", 826.5, 169.6], ["M9", 830.5, 157.6], ["M9", 830.5, 163.6], ["M9", 830.5, 169.6], ["M9", 834.5, 157.6], ["M9", 834.5, 163.6], ["M9", 834.5, 169.6], ["M9", 838.5, 157.6], ["M9", 838.5, 163.6], ["M9", 838.5, 169.6], ["M9", 826.5, 112.6], ["M9", 826.5, 118.6], ["M9", 826.5, 124.6], ["M9", 830.5, 112.6], ["M9", 830.5, 118.6], ["M9", 830.5, 124.6], ["M9", 834.5, 112.6], ["M9", 834.5, 118.6], ["M9", 834.5, 124.6], ["M9", 838.5, 112.6], ["M9", 838.5, 118.6], ["M9", 838.5, 124.6], ["M9", 826.5, 67.6], ["M9", 826.5, 73.6], ["M9", 826.5, 79.6], ["M9", 830.5, 67.6], ["M9", 830.5, 73.6], ["M9", 830.5, 79.6], ["M9", 834.5, 67.6], ["M9", 834.5, 73.6], ["M9", 834.5, 79.6], ["M9", 838.5, 67.6], ["M9", 838.5, 73.6], ["M9", 838.5, 79.6], ["M9", 826.5, 22.6], ["M9", 826.5, 28.6], ["M9", 826.5, 34.6], ["M9", 830.5, 22.6], ["M9", 830.5, 28.6], ["M9", 830.5, 34.6], ["M9", 834.5, 22.6], ["M9", 834.5, 28.6], ["M9", 834.5, 34.6], ["M9", 838.5, 22.6], ["M9", 838.5, 28.6], ["M9", 838.5, 34.6], ["M9", 916.5, 202.6], ["M9", 916.5, 208.6], ["M9", 916.5, 214.6], ["M9", 920.5, 202.6], ["M9", 920.5, 208.6], ["M9", 920.5, 214.6], ["M9", 924.5, 202.6], ["M9", 924.5, 208.6], ["M9", 924.5, 214.6], ["M9", 928.5, 202.6], ["M9", 928.5, 208.6], ["M9", 928.5, 214.6], ["M9", 916.5, 157.6], ["M9", 916.5, 163.6], ["M9", 916.5, 169.6], ["M9", 920.5, 157.6], ["M9", 920.5, 163.6], ["M9", 920.5, 169.6], ["M9", 924.5, 157.6], ["M9", 924.5, 163.6], ["M9", 924.5, 169.6], ["M9", 928.5, 157.6], ["M9", 928.5, 163.6], ["M9", 928.5, 169.6], ["M9", 916.5, 112.6], ["M9", 916.5, 118.6], ["M9", 916.5, 124.6], ["M9", 920.5, 112.6], ["M9", 920.5, 118.6], ["M9", 920.5, 124.6], ["M9", 924.5, 112.6], ["M9", 924.5, 118.6], ["M9", 924.5, 124.6], ["M9", 928.5, 112.6], ["M9", 928.5, 118.6], ["M9", 928.5, 124.6], ["M9", 916.5, 67.6], ["M9", 916.5, 73.6], ["M9", 916.5, 79.6], ["M9", 920.5, 67.6], ["M9", 920.5, 73.6], ["M9", 920.5, 79.6], ["M9", 924.5, 67.6], ["M9", 924.5, 73.6], ["M9", 924.5, 79.6], ["M9", 928.5, 67.6], ["M9", 928.5, 73.6], ["M9", 928.5, 79.6], ["M9", 916.5, 22.6], ["M9", 916.5, 28.6], ["M9", 916.5, 34.6], ["M9", 920.5, 22.6], ["M9", 920.5, 28.6], ["M9", 920.5, 34.6], ["M9", 924.5, 22.6], ["M9", 924.5, 28.6], ["M9", 924.5, 34.6], ["M9", 928.5, 22.6], ["M9", 928.5, 28.6], ["M9", 928.5, 34.6], ["M9", 1006.5, 202.6], ["M9", 1006.5, 208.6], ["M9", 1006.5, 214.6], ["M9", 1010.5, 202.6], ["M9", 1010.5, 208.6], ["M9", 1010.5, 214.6], ["M9", 1014.5, 202.6], ["M9", 1014.5, 208.6], ["M9", 1014.5, 214.6], ["M9", 1018.5, 202.6], ["M9", 1018.5, 208.6], ["M9", 1018.5, 214.6], ["M9", 1006.5, 157.6], ["M9", 1006.5, 163.6], ["M9", 1006.5, 169.6], ["M9", 1010.5, 157.6], ["M9", 1010.5, 163.6], ["M9", 1010.5, 169.6], ["M9", 1014.5, 157.6], ["M9", 1014.5, 163.6], ["M9", 1014.5, 169.6], ["M9", 1018.5, 157.6], ["M9", 1018.5, 163.6], ["M9", 1018.5, 169.6], ["M9", 1006.5, 112.6], ["M9", 1006.5, 118.6], ["M9", 1006.5, 124.6], ["M9", 1010.5, 112.6], ["M9", 1010.5, 118.6], ["M9", 1010.5, 124.6], ["M9", 1014.5, 112.6], ["M9", 1014.5, 118.6], ["M9", 1014.5, 124.6], ["M9", 1018.5, 112.6], ["M9", 1018.5, 118.6], ["M9", 1018.5, 124.6], ["M9", 1006.5, 67.6], ["M9", 1006.5, 73.6], ["M9", 1006.5, 79.6], ["M9", 1010.5, 67.6], ["M9", 1010.5, 73.6], ["M9", 1010.5, 79.6], ["M9", 1014.5, 67.6], ["M9", 1014.5, 73.6], ["M9", 1014.5, 79.6], ["M9", 1018.5, 67.6], ["M9", 1018.5, 73.6], ["M9", 1018.5, 79.6], ["M9", 1006.5, 22.6], ["M9", 1006.5, 28.6], ["M9", 1006.5, 34.6], ["M9", 1010.5, 22.6], ["M9", 1010.5, 28.6], ["M9", 1010.5, 34.6], ["M9", 1014.5, 22.6], ["M9", 1014.5, 28.6], ["M9", 1014.5, 34.6], ["M9", 1018.5, 22.6], ["M9", 1018.5, 28.6], ["M9", 1018.5, 34.6]]
sources.VSS = [["M9", 61.5, 202.6], ["M9", 61.5, 208.6], ["M9", 61.5, 214.6], ["M9", 65.5, 202.6], ["M9", 65.5, 208.6], ["M9", 65.5, 214.6], ["M9", 69.5, 202.6], ["M9", 69.5, 208.6], ["M9", 69.5, 214.6], ["M9", 73.5, 202.6], ["M9", 73.5, 208.6], ["M9", 73.5, 214.6], ["M9", 61.5, 157.6], ["M9", 61.5, 163.6], ["M9", 61.5, 169.6], ["M9", 65.5, 157.6], ["M9", 65.5, 163.6], ["M9", 65.5, 169.6], ["M9", 69.5, 157.6], ["M9", 69.5, 163.6], ["M9", 69.5, 169.6], ["M9", 73.5, 157.6], ["M9", 73.5, 163.6], ["M9", 73.5, 169.6], ["M9", 61.5, 112.6], ["M9", 61.5, 118.6], ["M9", 61.5, 124.6], ["M9", 65.5, 112.6], ["M9", 65.5, 118.6], ["M9", 65.5, 124.6], ["M9", 69.5, 112.6], ["M9", 69.5, 118.6], ["M9", 69.5, 124.6], ["M9", 73.5, 112.6], ["M9", 73.5, 118.6], ["M9", 73.5, 124.6], ["M9", 61.5, 67.6], ["M9", 61.5, 73.6], ["M9", 61.5, 79.6], ["M9", 65.5, 67.6], ["M9", 65.5, 73.6], ["M9", 65.5, 79.6], ["M9", 69.5, 67.6], ["M9", 69.5, 73.6], ["M9", 69.5, 79.6], ["M9", 73.5, 67.6], ["M9", 73.5, 73.6], ["M9", 73.5, 79.6], ["M9", 61.5, 22.6], ["M9", 61.5, 28.6], ["M9", 61.5, 34.6], ["M9", 65.5, 22.6], ["M9", 65.5, 28.6], ["M9", 65.5, 34.6], ["M9", 69.5, 22.6], ["M9", 69.5, 28.6], ["M9", 69.5, 34.6], ["M9", 73.5, 22.6], ["M9", 73.5, 28.6], ["M9", 73.5, 34.6], ["M9", 151.5, 202.6], ["M9", 151.5, 208.6], ["M9", 151.5, 214.6], ["M9", 155.5, 202.6], ["M9", 155.5, 208.6], ["M9", 155.5, 214.6], ["M9", 159.5, 202.6], ["M9", 159.5, 208.6], ["M9", 159.5, 214.6], ["M9", 163.5, 202.6], ["M9", 163.5, 208.6], ["M9", 163.5, 214.6], ["M9", 151.5, 157.6], ["M9", 151.5, 163.6], ["M9", 151.5, 169.6], ["M9", 155.5, 157.6], ["M9", 155.5, 163.6], ["M9", 155.5, 169.6], ["M9", 159.5, 157.6], ["M9", 159.5, 163.6], ["M9", 159.5, 169.6], ["M9", 163.5, 157.6], ["M9", 163.5, 163.6], ["M9", 163.5, 169.6], ["M9", 151.5, 112.6], ["M9", 151.5, 118.6], ["M9", 151.5, 124.6], ["M9", 155.5, 112.6], ["M9", 155.5, 118.6], ["M9", 155.5, 124.6], ["M9", 159.5, 112.6], ["M9", 159.5, 118.6], ["M9", 159.5, 124.6], ["M9", 163.5, 112.6], ["M9", 163.5, 118.6], ["M9", 163.5, 124.6], ["M9", 151.5, 67.6], ["M9", 151.5, 73.6], ["M9", 151.5, 79.6], ["M9", 155.5, 67.6], ["M9", 155.5, 73.6], ["M9", 155.5, 79.6], ["M9", 159.5, 67.6], ["M9", 159.5, 73.6], ["M9", 159.5, 79.6], ["M9", 163.5, 67.6], ["M9", 163.5, 73.6], ["M9", 163.5, 79.6], ["M9", 151.5, 22.6], ["M9", 151.5, 28.6], ["M9", 151.5, 34.6], ["M9", 155.5, 22.6], ["M9", 155.5, 28.6], ["M9", 155.5, 34.6], ["M9", 159.5, 22.6], ["M9", 159.5, 28.6], ["M9", 159.5, 34.6], ["M9", 163.5, 22.6], ["M9", 163.5, 28.6], ["M9", 163.5, 34.6], ["M9", 241.5, 202.6], ["M9", 241.5, 208.6], ["M9", 241.5, 214.6], ["M9", 245.5, 202.6], ["M9", 245.5, 208.6], ["M9", 245.5, 214.6], ["M9", 249.5, 202.6], ["M9", 249.5, 208.6], ["M9", 249.5, 214.6], ["M9", 253.5, 202.6], ["M9", 253.5, 208.6], ["M9", 253.5, 214.6], ["M9", 241.5, 157.6], ["M9", 241.5, 163.6], ["M9", 241.5, 169.6], ["M9", 245.5, 157.6], ["M9", 245.5, 163.6], ["M9", 245.5, 169.6], ["M9", 249.5, 157.6], ["M9", 249.5, 163.6], ["M9", 249.5, 169.6], ["M9", 253.5, 157.6], ["M9", 253.5, 163.6], ["M9", 253.5, 169.6], ["M9", 241.5, 112.6], ["M9", 241.5, 118.6], ["M9", 241.5, 124.6], ["M9", 245.5, 112.6], ["M9", 245.5, 118.6], ["M9", 245.5, 124.6], ["M9", 249.5, 112.6], ["M9", 249.5, 118.6], ["M9", 249.5, 124.6], ["M9", 253.5, 112.6], ["M9", 253.5, 118.6], ["M9", 253.5, 124.6], ["M9", 241.5, 67.6], ["M9", 241.5, 73.6], ["M9", 241.5, 79.6], ["M9", 245.5, 67.6], ["M9", 245.5, 73.6], ["M9", 245.5, 79.6], ["M9", 249.5, 67.6], ["M9", 249.5, 73.6], ["M9", 249.5, 79.6], ["M9", 253.5, 67.6], ["M9", 253.5, 73.6], ["M9", 253.5, 79.6], ["M9", 241.5, 22.6], ["M9", 241.5, 28.6], ["M9", 241.5, 34.6], ["M9", 245.5, 22.6], ["M9", 245.5, 28.6], ["M9", 245.5, 34.6], ["M9", 249.5, 22.6], ["M9", 249.5, 28.6], ["M9", 249.5, 34.6], ["M9", 253.5, 22.6], ["M9", 253.5, 28.6], ["M9", 253.5, 34.6], ["M9", 331.5, 202.6], ["M9", 331.5, 208.6], ["M9", 331.5, 214.6], ["M9", 335.5, 202.6], ["M9", 335.5, 208.6], ["M9", 335.5, 214.6], ["M9", 339.5, 202.6], ["M9", 339.5, 208.6], ["M9", 339.5, 214.6], ["M9", 343.5, 202.6], ["M9", 343.5, 208.6], ["M9", 343.5, 214.6], ["M9", 331.5, 157.6], ["M9", 331.5, 163.6], ["M9", 331.5, 169.6], ["M9", 335.5, 157.6], ["M9", 335.5, 163.6], ["M9", 335.5, 169.6], ["M9", 339.5, 157.6], ["M9", 339.5, 163.6], ["M9", 339.5, 169.6], ["M9", 343.5, 157.6], ["M9", 343.5, 163.6], ["M9", 343.5, 169.6], ["M9", 331.5, 112.6], ["M9", 331.5, 118.6], ["M9", 331.5, 124.6], ["M9", 335.5, 112.6], ["M9", 335.5, 118.6], ["M9", 335.5, 124.6], ["M9", 339.5, 112.6], ["M9", 339.5, 118.6], ["M9", 339.5, 124.6], ["M9", 343.5, 112.6], ["M9", 343.5, 118.6], ["M9", 343.5, 124.6], ["M9", 331.5, 67.6], ["M9", 331.5, 73.6], ["M9", 331.5, 79.6], ["M9", 335.5, 67.6], ["M9", 335.5, 73.6], ["M9", 335.5, 79.6], ["M9", 339.5, 67.6], ["M9", 339.5, 73.6], ["M9", 339.5, 79.6], ["M9", 343.5, 67.6], ["M9", 343.5, 73.6], ["M9", 343.5, 79.6], ["M9", 331.5, 22.6], ["M9", 331.5, 28.6], ["M9", 331.5, 34.6], ["M9", 335.5, 22.6], ["M9", 335.5, 28.6], ["M9", 335.5, 34.6], ["M9", 339.5, 22.6], ["M9", 339.5, 28.6], ["M9", 339.5, 34.6], ["M9", 343.5, 22.6], ["M9", 343.5, 28.6], ["M9", 343.5, 34.6], ["M9", 421.5, 202.6], ["M9", 421.5, 208.6], ["M9", 421.5, 214.6], ["M9", 425.5, 202.6], ["M9", 425.5, 208.6], ["M9", 425.5, 214.6], ["M9", 429.5, 202.6], ["M9", 429.5, 208.6], ["M9", 429.5, 214.6], ["M9", 433.5, 202.6], ["M9", 433.5, 208.6], ["M9", 433.5, 214.6], ["M9", 421.5, 157.6], ["M9", 421.5, 163.6], ["M9", 421.5, 169.6], ["M9", 425.5, 157.6], ["M9", 425.5, 163.6], ["M9", 425.5, 169.6], ["M9", 429.5, 157.6], ["M9", 429.5, 163.6], ["M9", 429.5, 169.6], ["M9", 433.5, 157.6], ["M9", 433.5, 163.6], ["M9", 433.5, 169.6], ["M9", 421.5, 112.6], ["M9", 421.5, 118.6], ["M9", 421.5, 124.6], ["M9", 425.5, 112.6], ["M9", 425.5, 118.6], ["M9", 425.5, 124.6], ["M9", 429.5, 112.6], ["M9", 429.5, 118.6], ["M9", 429.5, 124.6], ["M9", 433.5, 112.6], ["M9", 433.5, 118.6], ["M9", 433.5, 124.6], ["M9", 421.5, 67.6], ["M9", 421.5, 73.6], ["M9", 421.5, 79.6], ["M9", 425.5, 67.6], ["M9", 425.5, 73.6], ["M9", 425.5, 79.6], ["M9", 429.5, 67.6], ["M9", 429.5, 73.6], ["M9", 429.5, 79.6], ["M9", 433.5, 67.6], ["M9", 433.5, 73.6], ["M9", 433.5, 79.6], ["M9", 421.5, 22.6], ["M9", 421.5, 28.6], ["M9", 421.5, 34.6], ["M9", 425.5, 22.6], ["M9", 425.5, 28.6], ["M9", 425.5, 34.6], ["M9", 429.5, 22.6], ["M9", 429.5, 28.6], ["M9", 429.5, 34.6], ["M9", 433.5, 22.6], ["M9", 433.5, 28.6], ["M9", 433.5, 34.6], ["M9", 511.5, 202.6], ["M9", 511.5, 208.6], ["M9", 511.5, 214.6], ["M9", 515.5, 202.6], ["M9", 515.5, 208.6], ["M9", 515.5, 214.6], ["M9", 519.5, 202.6], ["M9", 519.5, 208.6], ["M9", 519.5, 214.6], ["M9", 523.5, 202.6], ["M9", 523.5, 208.6], ["M9", 523.5, 214.6], ["M9", 511.5, 157.6], ["M9", 511.5, 163.6], ["M9", 511.5, 169.6], ["M9", 515.5, 157.6], ["M9", 515.5, 163.6], ["M9", 515.5, 169.6], ["M9", 519.5, 157.6], ["M9", 519.5, 163.6], ["M9", 519.5, 169.6], ["M9", 523.5, 157.6], ["M9", 523.5, 163.6], ["M9", 523.5, 169.6], ["M9", 511.5, 112.6], ["M9", 511.5, 118.6], ["M9", 511.5, 124.6], ["M9", 515.5, 112.6], ["M9", 515.5, 118.6], ["M9", 515.5, 124.6], ["M9", 519.5, 112.6], ["M9", 519.5, 118.6], ["M9", 519.5, 124.6], ["M9", 523.5, 112.6], ["M9", 523.5, 118.6], ["M9", 523.5, 124.6], ["M9", 511.5, 67.6], ["M9", 511.5, 73.6], ["M9", 511.5, 79.6], ["M9", 515.5, 67.6], ["M9", 515.5, 73.6], ["M9", 515.5, 79.6], ["M9", 519.5, 67.6], ["M9", 519.5, 73.6], ["M9", 519.5, 79.6], ["M9", 523.5, 67.6], ["M9", 523.5, 73.6], ["M9", 523.5, 79.6], ["M9", 511.5, 22.6], ["M9", 511.5, 28.6], ["M9", 511.5, 34.6], ["M9", 515.5, 22.6], ["M9", 515.5, 28.6], ["M9", 515.5, 34.6], ["M9", 519.5, 22.6], ["M9", 519.5, 28.6], ["M9", 519.5, 34.6], ["M9", 523.5, 22.6], ["M9", 523.5, 28.6], ["M9", 523.5, 34.6], ["M9", 601.5, 202.6], ["M9", 601.5, 208.6], ["M9", 601.5, 214.6], ["M9", 605.5, 202.6], ["M9", 605.5, 208.6], ["M9", 605.5, 214.6], ["M9", 609.5, 202.6], ["M9", 609.5, 208.6], ["M9", 609.5, 214.6], ["M9", 613.5, 202.6], ["M9", 613.5, 208.6], ["M9", 613.5, 214.6], ["M9", 601.5, 157.6], ["M9", 601.5, 163.6], ["M9", 601.5, 169.6], ["M9", 605.5, 157.6], ["M9", 605.5, 163.6], ["M9", 605.5, 169.6], ["M9", 609.5, 157.6], ["M9", 609.5, 163.6], ["M9", 609.5, 169.6], ["M9", 613.5, 157.6], ["M9", 613.5, 163.6], ["M9", 613.5, 169.6], ["M9", 601.5, 112.6], ["M9", 601.5, 118.6], ["M9", 601.5, 124.6], ["M9", 605.5, 112.6], ["M9", 605.5, 118.6], ["M9", 605.5, 124.6], ["M9", 609.5, 112.6], ["M9", 609.5, 118.6], ["M9", 609.5, 124.6], ["M9", 613.5, 112.6], ["M9", 613.5, 118.6], ["M9", 613.5, 124.6], ["M9", 601.5, 67.6], ["M9", 601.5, 73.6], ["M9", 601.5, 79.6], ["M9", 605.5, 67.6], ["M9", 605.5, 73.6], ["M9", 605.5, 79.6], ["M9", 609.5, 67.6], ["M9", 609.5, 73.6], ["M9", 609.5, 79.6], ["M9", 613.5, 67.6], ["M9", 613.5, 73.6], ["M9", 613.5, 79.6], ["M9", 601.5, 22.6], ["M9", 601.5, 28.6], ["M9", 601.5, 34.6], ["M9", 605.5, 22.6], ["M9", 605.5, 28.6], ["M9", 605.5, 34.6], ["M9", 609.5, 22.6], ["M9", 609.5, 28.6], ["M9", 609.5, 34.6], ["M9", 613.5, 22.6], ["M9", 613.5, 28.6], ["M9", 613.5, 34.6], ["M9", 691.5, 202.6], ["M9", 691.5, 208.6], ["M9", 691.5, 214.6], ["M9", 695.5, 202.6], ["M9", 695.5, 208.6], ["M9", 695.5, 214.6], ["M9", 699.5, 202.6], ["M9", 699.5, 208.6], ["M9", 699.5, 214.6], ["M9", 703.5, 202.6], ["M9", 703.5, 208.6], ["M9", 703.5, 214.6], ["M9", 691.5, 157.6], ["M9", 691.5, 163.6], ["M9", 691.5, 169.6], ["M9", 695.5, 157.6], ["M9", 695.5, 163.6], ["M9", 695.5, 169.6], ["M9", 699.5, 157.6], ["M9", 699.5, 163.6], ["M9", 699.5, 169.6], ["M9", 703.5, 157.6], ["M9", 703.5, 163.6], ["M9", 703.5, 169.6], ["M9", 691.5, 112.6], ["M9", 691.5, 118.6], ["M9", 691.5, 124.6], ["M9", 695.5, 112.6], ["M9", 695.5, 118.6], ["M9", 695.5, 124.6], ["M9", 699.5, 112.6], ["M9", 699.5, 118.6], ["M9", 699.5, 124.6], ["M9", 703.5, 112.6], ["M9", 703.5, 118.6], ["M9", 703.5, 124.6], ["M9", 691.5, 67.6], ["M9", 691.5, 73.6], ["M9", 691.5, 79.6], ["M9", 695.5, 67.6], ["M9", 695.5, 73.6], ["M9", 695.5, 79.6], ["M9", 699.5, 67.6], ["M9", 699.5, 73.6], ["M9", 699.5, 79.6], ["M9", 703.5, 67.6], ["M9", 703.5, 73.6], ["M9", 703.5, 79.6], ["M9", 691.5, 22.6], ["M9", 691.5, 28.6], ["M9", 691.5, 34.6], ["M9", 695.5, 22.6], ["M9", 695.5, 28.6], ["M9", 695.5, 34.6], ["M9", 699.5, 22.6], ["M9", 699.5, 28.6], ["M9", 699.5, 34.6], ["M9", 703.5, 22.6], ["M9", 703.5, 28.6], ["M9", 703.5, 34.6], ["M9", 781.5, 202.6], ["M9", 781.5, 208.6], ["M9", 781.5, 214.6], ["M9", 785.5, 202.6], ["M9", 785.5, 208.6], ["M9", 785.5, 214.6], ["M9", 789.5, 202.6], ["M9", 789.5, 208.6], ["M9", 789.5, 214.6], ["M9", 793.5, 202.6], ["M9", 793.5, 208.6], ["M9", 793.5, 214.6], ["M9", 781.5, 157.6], ["M9", 781.5, 163.6], ["M9", 781.5, 169.6], ["M9", 785.5, 157.6], ["M9", 785.5, 163.6], ["M9", 785.5, 169.6], ["M9", 789.5, 157.6], ["M9", 789.5, 163.6], ["M9", 789.5, 169.6], ["M9", 793.5, 157.6], ["M9", 793.5, 163.6], ["M9", 793.5, 169.6], ["M9", 781.5, 112.6], ["M9", 781.5, 118.6], ["M9", 781.5, 124.6], ["M9", 785.5, 112.6], ["M9", 785.5, 118.6], ["M9", 785.5, 124.6], ["M9", 789.5, 112.6], ["M9", 789.5, 118.6], ["M9", 789.5, 124.6], ["M9", 793.5, 112.6], ["M9", 793.5, 118.6], ["M9", 793.5, 124.6], ["M9", 781.5, 67.6], ["M9", 781.5, 73.6], ["M9", 781.5, 79.6], ["M9", 785.5, 67.6], ["M9", 785.5, 73.6], ["M9", 785.5, 79.6], ["M9", 789.5, 67.6], ["M9", 789.5, 73.6], ["M9", 789.5, 79.6], ["M9", 793.5, 67.6], ["M9", 793.5, 73.6], ["M9", 793.5, 79.6], ["M9", 781.5, 22.6], ["M9", 781.5, 28.6], ["M9", 781.5, 34.6], ["M9", 785.5, 22.6], ["M9", 785.5, 28.6], ["M9", 785.5, 34.6], ["M9", 789.5, 22.6], ["M9", 789.5, 28.6], ["M9", 789.5, 34.6], ["M9", 793.5, 22.6], ["M9", 793.5, 28.6], ["M9", 793.5, 34.6], ["M9", 871.5, 202.6], ["M9", 871.5, 208.6], ["M9", 871.5, 214.6], ["M9", 875.5, 202.6], ["M9", 875.5, 208.6], ["M9", 875.5, 214.6], ["M9", 879.5, 202.6], ["M9", 879.5, 208.6], ["M9", 879.5, 214.6], ["M9", 883.5, 202.6], ["M9", 883.5, 208.6], ["M9", 883.5, 214.6], ["M9", 871.5, 157.6], ["M9", 871.5, 163.6], ["M9", 871.5, 169.6], ["M9", 875.5, 157.6], ["M9", 875.5, 163.6], ["M9", 875.5, 169.6], ["M9", 879.5, 157.6], ["M9", 879.5, 163.6], ["M9", 879.5, 169.6], ["M9", 883.5, 157.6], ["M9", 883.5, 163.6], ["M9", 883.5, 169.6], ["M9", 871.5, 112.6], ["M9", 871.5, 118.6], ["M9", 871.5, 124.6], ["M9", 875.5, 112.6], ["M9", 875.5, 118.6], ["M9", 875.5, 124.6], ["M9", 879.5, 112.6], ["M9", 879.5, 118.6], ["M9", 879.5, 124.6], ["M9", 883.5, 112.6], ["M9", 883.5, 118.6], ["M9", 883.5, 124.6], ["M9", 871.5, 67.6], ["M9", 871.5, 73.6], ["M9", 871.5, 79.6], ["M9", 875.5, 67.6], ["M9", 875.5, 73.6], ["M9", 875.5, 79.6], ["M9", 879.5, 67.6], ["M9", 879.5, 73.6], ["M9", 879.5, 79.6], ["M9", 883.5, 67.6], ["M9", 883.5, 73.6], ["M9", 883.5, 79.6], ["M9", 871.5, 22.6], ["M9", 871.5, 28.6], ["M9", 871.5, 34.6], ["M9", 875.5, 22.6], ["M9", 875.5, 28.6], ["M9", 875.5, 34.6], ["M9", 879.5, 22.6], ["M9", 879.5, 28.6], ["M9", 879.5, 34.6], ["M9", 883.5, 22.6], ["M9", 883.5, 28.6], ["M9", 883.5, 34.6], ["M9", 961.5, 202.6], ["M9", 961.5, 208.6], ["M9", 961.5, 214.6], ["M9", 965.5, 202.6], ["M9", 965.5, 208.6], ["M9", 965.5, 214.6], ["M9", 969.5, 202.6], ["M9", 969.5, 208.6], ["M9", 969.5, 214.6], ["M9", 973.5, 202.6], ["M9", 973.5, 208.6], ["M9", 973.5, 214.6], ["M9", 961.5, 157.6], ["M9", 961.5, 163.6], ["M9", 961.5, 169.6], ["M9", 965.5, 157.6], ["M9", 965.5, 163.6], ["M9", 965.5, 169.6], ["M9", 969.5, 157.6], ["M9", 969.5, 163.6], ["M9", 969.5, 169.6], ["M9", 973.5, 157.6], ["M9", 973.5, 163.6], ["M9", 973.5, 169.6], ["M9", 961.5, 112.6], ["M9", 961.5, 118.6], ["M9", 961.5, 124.6], ["M9", 965.5, 112.6], ["M9", 965.5, 118.6], ["M9", 965.5, 124.6], ["M9", 969.5, 112.6], ["M9", 969.5, 118.6], ["M9", 969.5, 124.6], ["M9", 973.5, 112.6], ["M9", 973.5, 118.6], ["M9", 973.5, 124.6], ["M9", 961.5, 67.6], ["M9", 961.5, 73.6], ["M9", 961.5, 79.6], ["M9", 965.5, 67.6], ["M9", 965.5, 73.6], ["M9", 965.5, 79.6], ["M9", 969.5, 67.6], ["M9", 969.5, 73.6], ["M9", 969.5, 79.6], ["M9", 973.5, 67.6], ["M9", 973.5, 73.6], ["M9", 973.5, 79.6], ["M9", 961.5, 22.6], ["M9", 961.5, 28.6], ["M9", 961.5, 34.6], ["M9", 965.5, 22.6], ["M9", 965.5, 28.6], ["M9", 965.5, 34.6], ["M9", 969.5, 22.6], ["M9", 969.5, 28.6], ["M9", 969.5, 34.6], ["M9", 973.5, 22.6], ["M9", 973.5, 28.6], ["M9", 973.5, 34.6]]

[[mode]]
name = "func"
sdc = ["constraints/top/manor_tp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/manor_tp.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis; the RTL ties scan_out low"

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin reaches a reset_sync in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync, so the tester drives both resets as plain inputs"

[[crossing]]
scheme = "synchroniser"
from = ["request", "fabric_rst_n"]
reason = "the register request and the fabric reset enter the core through u_config's sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "idle", "mbist_busy"]
reason = "the acknowledge and the status bits enter the fabric through u_ahb's sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_data"]
reason = "held by the fabric while its request is high, and read in the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["answer_data", "answer_error"]
reason = "set before the acknowledge rises and held until the next request, and read in the fabric only after the synchronised acknowledge"
