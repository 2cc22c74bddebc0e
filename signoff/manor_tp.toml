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
sources.VDD = [["M9", 16.5, 201.3], ["M9", 16.5, 207.3], ["M9", 16.5, 213.3], ["M9", 20.5, 201.3], ["M9", 20.5, 207.3], ["M9", 20.5, 213.3], ["M9", 24.5, 201.3], ["M9", 24.5, 207.3], ["M9", 24.5, 213.3], ["M9", 28.5, 201.3], ["M9", 28.5, 207.3], ["M9", 28.5, 213.3], ["M9", 16.5, 156.3], ["M9", 16.5, 162.3], ["M9", 16.5, 168.3], ["M9", 20.5, 156.3], ["M9", 20.5, 162.3], ["M9", 20.5, 168.3], ["M9", 24.5, 156.3], ["M9", 24.5, 162.3], ["M9", 24.5, 168.3], ["M9", 28.5, 156.3], ["M9", 28.5, 162.3], ["M9", 28.5, 168.3], ["M9", 16.5, 111.3], ["M9", 16.5, 117.3], ["M9", 16.5, 123.3], ["M9", 20.5, 111.3], ["M9", 20.5, 117.3], ["M9", 20.5, 123.3], ["M9", 24.5, 111.3], ["M9", 24.5, 117.3], ["M9", 24.5, 123.3], ["M9", 28.5, 111.3], ["M9", 28.5, 117.3], ["M9", 28.5, 123.3], ["M9", 16.5, 66.3], ["M9", 16.5, 72.3], ["M9", 16.5, 78.3], ["M9", 20.5, 66.3], ["M9", 20.5, 72.3], ["M9", 20.5, 78.3], ["M9", 24.5, 66.3], ["M9", 24.5, 72.3], ["M9", 24.5, 78.3], ["M9", 28.5, 66.3], ["M9", 28.5, 72.3], ["M9", 28.5, 78.3], ["M9", 16.5, 21.3], ["M9", 16.5, 27.3], ["M9", 16.5, 33.3], ["M9", 20.5, 21.3], ["M9", 20.5, 27.3], ["M9", 20.5, 33.3], ["M9", 24.5, 21.3], ["M9", 24.5, 27.3], ["M9", 24.5, 33.3], ["M9", 28.5, 21.3], ["M9", 28.5, 27.3], ["M9", 28.5, 33.3], ["M9", 106.5, 201.3], ["M9", 106.5, 207.3], ["M9", 106.5, 213.3], ["M9", 110.5, 201.3], ["M9", 110.5, 207.3], ["M9", 110.5, 213.3], ["M9", 114.5, 201.3], ["M9", 114.5, 207.3], ["M9", 114.5, 213.3], ["M9", 118.5, 201.3], ["M9", 118.5, 207.3], ["M9", 118.5, 213.3], ["M9", 106.5, 156.3], ["M9", 106.5, 162.3], ["M9", 106.5, 168.3], ["M9", 110.5, 156.3], ["M9", 110.5, 162.3], ["M9", 110.5, 168.3], ["M9", 114.5, 156.3], ["M9", 114.5, 162.3], ["M9", 114.5, 168.3], ["M9", 118.5, 156.3], ["M9", 118.5, 162.3], ["M9", 118.5, 168.3], ["M9", 106.5, 111.3], ["M9", 106.5, 117.3], ["M9", 106.5, 123.3], ["M9", 110.5, 111.3], ["M9", 110.5, 117.3], ["M9", 110.5, 123.3], ["M9", 114.5, 111.3], ["M9", 114.5, 117.3], ["M9", 114.5, 123.3], ["M9", 118.5, 111.3], ["M9", 118.5, 117.3], ["M9", 118.5, 123.3], ["M9", 106.5, 66.3], ["M9", 106.5, 72.3], ["M9", 106.5, 78.3], ["M9", 110.5, 66.3], ["M9", 110.5, 72.3], ["M9", 110.5, 78.3], ["M9", 114.5, 66.3], ["M9", 114.5, 72.3], ["M9", 114.5, 78.3], ["M9", 118.5, 66.3], ["M9", 118.5, 72.3], ["M9", 118.5, 78.3], ["M9", 106.5, 21.3], ["M9", 106.5, 27.3], ["M9", 106.5, 33.3], ["M9", 110.5, 21.3], ["M9", 110.5, 27.3], ["M9", 110.5, 33.3], ["M9", 114.5, 21.3], ["M9", 114.5, 27.3], ["M9", 114.5, 33.3], ["M9", 118.5, 21.3], ["M9", 118.5, 27.3], ["M9", 118.5, 33.3], ["M9", 196.5, 201.3], ["M9", 196.5, 207.3], ["M9", 196.5, 213.3], ["M9", 200.5, 201.3], ["M9", 200.5, 207.3], ["M9", 200.5, 213.3], ["M9", 204.5, 201.3], ["M9", 204.5, 207.3], ["M9", 204.5, 213.3], ["M9", 208.5, 201.3], ["M9", 208.5, 207.3], ["M9", 208.5, 213.3], ["M9", 196.5, 156.3], ["M9", 196.5, 162.3], ["M9", 196.5, 168.3], ["M9", 200.5, 156.3], ["M9", 200.5, 162.3], ["M9", 200.5, 168.3], ["M9", 204.5, 156.3], ["M9", 204.5, 162.3], ["M9", 204.5, 168.3], ["M9", 208.5, 156.3], ["M9", 208.5, 162.3], ["M9", 208.5, 168.3], ["M9", 196.5, 111.3], ["M9", 196.5, 117.3], ["M9", 196.5, 123.3], ["M9", 200.5, 111.3], ["M9", 200.5, 117.3], ["M9", 200.5, 123.3], ["M9", 204.5, 111.3], ["M9", 204.5, 117.3], ["M9", 204.5, 123.3], ["M9", 208.5, 111.3], ["M9", 208.5, 117.3], ["M9", 208.5, 123.3], ["M9", 196.5, 66.3], ["M9", 196.5, 72.3], ["M9", 196.5, 78.3], ["M9", 200.5, 66.3], ["M9", 200.5, 72.3], ["M9", 200.5, 78.3], ["M9", 204.5, 66.3], ["M9", 204.5, 72.3], ["M9", 204.5, 78.3], ["M9", 208.5, 66.3], ["M9", 208.5, 72.3], ["M9", 208.5, 78.3], ["M9", 196.5, 21.3], ["M9", 196.5, 27.3], ["M9", 196.5, 33.3], ["M9", 200.5, 21.3], ["M9", 200.5, 27.3], ["M9", 200.5, 33.3], ["M9", 204.5, 21.3], ["M9", 204.5, 27.3], ["M9", 204.5, 33.3], ["M9", 208.5, 21.3], ["M9", 208.5, 27.3], ["M9", 208.5, 33.3], ["M9", 286.5, 201.3], ["M9", 286.5, 207.3], ["M9", 286.5, 213.3], ["M9", 290.5, 201.3], ["M9", 290.5, 207.3], ["M9", 290.5, 213.3], ["M9", 294.5, 201.3], ["M9", 294.5, 207.3], ["M9", 294.5, 213.3], ["M9", 298.5, 201.3], ["M9", 298.5, 207.3], ["M9", 298.5, 213.3], ["M9", 286.5, 156.3], ["M9", 286.5, 162.3], ["M9", 286.5, 168.3], ["M9", 290.5, 156.3], ["M9", 290.5, 162.3], ["M9", 290.5, 168.3], ["M9", 294.5, 156.3], ["M9", 294.5, 162.3], ["M9", 294.5, 168.3], ["M9", 298.5, 156.3], ["M9", 298.5, 162.3], ["M9", 298.5, 168.3], ["M9", 286.5, 111.3], ["M9", 286.5, 117.3], ["M9", 286.5, 123.3], ["M9", 290.5, 111.3], ["M9", 290.5, 117.3], ["M9", 290.5, 123.3], ["M9", 294.5, 111.3], ["M9", 294.5, 117.3], ["M9", 294.5, 123.3], ["M9", 298.5, 111.3], ["M9", 298.5, 117.3], ["M9", 298.5, 123.3], ["M9", 286.5, 66.3], ["M9", 286.5, 72.3], ["M9", 286.5, 78.3], ["M9", 290.5, 66.3], ["M9", 290.5, 72.3], ["M9", 290.5, 78.3], ["M9", 294.5, 66.3], ["M9", 294.5, 72.3], ["M9", 294.5, 78.3], ["M9", 298.5, 66.3], ["M9", 298.5, 72.3], ["M9", 298.5, 78.3], ["M9", 286.5, 21.3], ["M9", 286.5, 27.3], ["M9", 286.5, 33.3], ["M9", 290.5, 21.3], ["M9", 290.5, 27.3], ["M9", 290.5, 33.3], ["M9", 294.5, 21.3], ["M9", 294.5, 27.3], ["M9", 294.5, 33.3], ["M9", 298.5, 21.3], ["M9", 298.5, 27.3], ["M9", 298.5, 33.3], ["M9", 376.5, 201.3], ["M9", 376.5, 207.3], ["M9", 376.5, 213.3], ["M9", 380.5, 201.3], ["M9", 380.5, 207.3], ["M9", 380.5, 213.3], ["M9", 384.5, 201.3], ["M9", 384.5, 207.3], ["M9", 384.5, 213.3], ["M9", 388.5, 201.3], ["M9", 388.5, 207.3], ["M9", 388.5, 213.3], ["M9", 376.5, 156.3], ["M9", 376.5, 162.3], ["M9", 376.5, 168.3], ["M9", 380.5, 156.3], ["M9", 380.5, 162.3], ["M9", 380.5, 168.3], ["M9", 384.5, 156.3], ["M9", 384.5, 162.3], ["M9", 384.5, 168.3], ["M9", 388.5, 156.3], ["M9", 388.5, 162.3], ["M9", 388.5, 168.3], ["M9", 376.5, 111.3], ["M9", 376.5, 117.3], ["M9", 376.5, 123.3], ["M9", 380.5, 111.3], ["M9", 380.5, 117.3], ["M9", 380.5, 123.3], ["M9", 384.5, 111.3], ["M9", 384.5, 117.3], ["M9", 384.5, 123.3], ["M9", 388.5, 111.3], ["M9", 388.5, 117.3], ["M9", 388.5, 123.3], ["M9", 376.5, 66.3], ["M9", 376.5, 72.3], ["M9", 376.5, 78.3], ["M9", 380.5, 66.3], ["M9", 380.5, 72.3], ["M9", 380.5, 78.3], ["M9", 384.5, 66.3], ["M9", 384.5, 72.3], ["M9", 384.5, 78.3], ["M9", 388.5, 66.3], ["M9", 388.5, 72.3], ["M9", 388.5, 78.3], ["M9", 376.5, 21.3], ["M9", 376.5, 27.3], ["M9", 376.5, 33.3], ["M9", 380.5, 21.3], ["M9", 380.5, 27.3], ["M9", 380.5, 33.3], ["M9", 384.5, 21.3], ["M9", 384.5, 27.3], ["M9", 384.5, 33.3], ["M9", 388.5, 21.3], ["M9", 388.5, 27.3], ["M9", 388.5, 33.3], ["M9", 466.5, 201.3], ["M9", 466.5, 207.3], ["M9", 466.5, 213.3], ["M9", 470.5, 201.3], ["M9", 470.5, 207.3], ["M9", 470.5, 213.3], ["M9", 474.5, 201.3], ["M9", 474.5, 207.3], ["M9", 474.5, 213.3], ["M9", 478.5, 201.3], ["M9", 478.5, 207.3], ["M9", 478.5, 213.3], ["M9", 466.5, 156.3], ["M9", 466.5, 162.3], ["M9", 466.5, 168.3], ["M9", 470.5, 156.3], ["M9", 470.5, 162.3], ["M9", 470.5, 168.3], ["M9", 474.5, 156.3], ["M9", 474.5, 162.3], ["M9", 474.5, 168.3], ["M9", 478.5, 156.3], ["M9", 478.5, 162.3], ["M9", 478.5, 168.3], ["M9", 466.5, 111.3], ["M9", 466.5, 117.3], ["M9", 466.5, 123.3], ["M9", 470.5, 111.3], ["M9", 470.5, 117.3], ["M9", 470.5, 123.3], ["M9", 474.5, 111.3], ["M9", 474.5, 117.3], ["M9", 474.5, 123.3], ["M9", 478.5, 111.3], ["M9", 478.5, 117.3], ["M9", 478.5, 123.3], ["M9", 466.5, 66.3], ["M9", 466.5, 72.3], ["M9", 466.5, 78.3], ["M9", 470.5, 66.3], ["M9", 470.5, 72.3], ["M9", 470.5, 78.3], ["M9", 474.5, 66.3], ["M9", 474.5, 72.3], ["M9", 474.5, 78.3], ["M9", 478.5, 66.3], ["M9", 478.5, 72.3], ["M9", 478.5, 78.3], ["M9", 466.5, 21.3], ["M9", 466.5, 27.3], ["M9", 466.5, 33.3], ["M9", 470.5, 21.3], ["M9", 470.5, 27.3], ["M9", 470.5, 33.3], ["M9", 474.5, 21.3], ["M9", 474.5, 27.3], ["M9", 474.5, 33.3], ["M9", 478.5, 21.3], ["M9", 478.5, 27.3], ["M9", 478.5, 33.3], ["M9", 556.5, 201.3], ["M9", 556.5, 207.3], ["M9", 556.5, 213.3], ["M9", 560.5, 201.3], ["M9", 560.5, 207.3], ["M9", 560.5, 213.3], ["M9", 564.5, 201.3], ["M9", 564.5, 207.3], ["M9", 564.5, 213.3], ["M9", 568.5, 201.3], ["M9", 568.5, 207.3], ["M9", 568.5, 213.3], ["M9", 556.5, 156.3], ["M9", 556.5, 162.3], ["M9", 556.5, 168.3], ["M9", 560.5, 156.3], ["M9", 560.5, 162.3], ["M9", 560.5, 168.3], ["M9", 564.5, 156.3], ["M9", 564.5, 162.3], ["M9", 564.5, 168.3], ["M9", 568.5, 156.3], ["M9", 568.5, 162.3], ["M9", 568.5, 168.3], ["M9", 556.5, 111.3], ["M9", 556.5, 117.3], ["M9", 556.5, 123.3], ["M9", 560.5, 111.3], ["M9", 560.5, 117.3], ["M9", 560.5, 123.3], ["M9", 564.5, 111.3], ["M9", 564.5, 117.3], ["M9", 564.5, 123.3], ["M9", 568.5, 111.3], ["M9", 568.5, 117.3], ["M9", 568.5, 123.3], ["M9", 556.5, 66.3], ["M9", 556.5, 72.3], ["M9", 556.5, 78.3], ["M9", 560.5, 66.3], ["M9", 560.5, 72.3], ["M9", 560.5, 78.3], ["M9", 564.5, 66.3], ["M9", 564.5, 72.3], ["M9", 564.5, 78.3], ["M9", 568.5, 66.3], ["M9", 568.5, 72.3], ["M9", 568.5, 78.3], ["M9", 556.5, 21.3], ["M9", 556.5, 27.3], ["M9", 556.5, 33.3], ["M9", 560.5, 21.3], ["M9", 560.5, 27.3], ["M9", 560.5, 33.3], ["M9", 564.5, 21.3], ["M9", 564.5, 27.3], ["M9", 564.5, 33.3], ["M9", 568.5, 21.3], ["M9", 568.5, 27.3], ["M9", 568.5, 33.3], ["M9", 646.5, 201.3], ["M9", 646.5, 207.3], ["M9", 646.5, 213.3], ["M9", 650.5, 201.3], ["M9", 650.5, 207.3], ["M9", 650.5, 213.3], ["M9", 654.5, 201.3], ["M9", 654.5, 207.3], ["M9", 654.5, 213.3], ["M9", 658.5, 201.3], ["M9", 658.5, 207.3], ["M9", 658.5, 213.3], ["M9", 646.5, 156.3], ["M9", 646.5, 162.3], ["M9", 646.5, 168.3], ["M9", 650.5, 156.3], ["M9", 650.5, 162.3], ["M9", 650.5, 168.3], ["M9", 654.5, 156.3], ["M9", 654.5, 162.3], ["M9", 654.5, 168.3], ["M9", 658.5, 156.3], ["M9", 658.5, 162.3], ["M9", 658.5, 168.3], ["M9", 646.5, 111.3], ["M9", 646.5, 117.3], ["M9", 646.5, 123.3], ["M9", 650.5, 111.3], ["M9", 650.5, 117.3], ["M9", 650.5, 123.3], ["M9", 654.5, 111.3], ["M9", 654.5, 117.3], ["M9", 654.5, 123.3], ["M9", 658.5, 111.3], ["M9", 658.5, 117.3], ["M9", 658.5, 123.3], ["M9", 646.5, 66.3], ["M9", 646.5, 72.3], ["M9", 646.5, 78.3], ["M9", 650.5, 66.3], ["M9", 650.5, 72.3], ["M9", 650.5, 78.3], ["M9", 654.5, 66.3], ["M9", 654.5, 72.3], ["M9", 654.5, 78.3], ["M9", 658.5, 66.3], ["M9", 658.5, 72.3], ["M9", 658.5, 78.3], ["M9", 646.5, 21.3], ["M9", 646.5, 27.3], ["M9", 646.5, 33.3], ["M9", 650.5, 21.3], ["M9", 650.5, 27.3], ["M9", 650.5, 33.3], ["M9", 654.5, 21.3], ["M9", 654.5, 27.3], ["M9", 654.5, 33.3], ["M9", 658.5, 21.3], ["M9", 658.5, 27.3], ["M9", 658.5, 33.3], ["M9", 736.5, 201.3], ["M9", 736.5, 207.3], ["M9", 736.5, 213.3], ["M9", 740.5, 201.3], ["M9", 740.5, 207.3], ["M9", 740.5, 213.3], ["M9", 744.5, 201.3], ["M9", 744.5, 207.3], ["M9", 744.5, 213.3], ["M9", 748.5, 201.3], ["M9", 748.5, 207.3], ["M9", 748.5, 213.3], ["M9", 736.5, 156.3], ["M9", 736.5, 162.3], ["M9", 736.5, 168.3], ["M9", 740.5, 156.3], ["M9", 740.5, 162.3], ["M9", 740.5, 168.3], ["M9", 744.5, 156.3], ["M9", 744.5, 162.3], ["M9", 744.5, 168.3], ["M9", 748.5, 156.3], ["M9", 748.5, 162.3], ["M9", 748.5, 168.3], ["M9", 736.5, 111.3], ["M9", 736.5, 117.3], ["M9", 736.5, 123.3], ["M9", 740.5, 111.3], ["M9", 740.5, 117.3], ["M9", 740.5, 123.3], ["M9", 744.5, 111.3], ["M9", 744.5, 117.3], ["M9", 744.5, 123.3], ["M9", 748.5, 111.3], ["M9", 748.5, 117.3], ["M9", 748.5, 123.3], ["M9", 736.5, 66.3], ["M9", 736.5, 72.3], ["M9", 736.5, 78.3], ["M9", 740.5, 66.3], ["M9", 740.5, 72.3], ["M9", 740.5, 78.3], ["M9", 744.5, 66.3], ["M9", 744.5, 72.3], ["M9", 744.5, 78.3], ["M9", 748.5, 66.3], ["M9", 748.5, 72.3], ["M9", 748.5, 78.3], ["M9", 736.5, 21.3], ["M9", 736.5, 27.3], ["M9", 736.5, 33.3], ["M9", 740.5, 21.3], ["M9", 740.5, 27.3], ["M9", 740.5, 33.3], ["M9", 744.5, 21.3], ["M9", 744.5, 27.3], ["M9", 744.5, 33.3], ["M9", 748.5, 21.3], ["M9", 748.5, 27.3], ["M9", 748.5, 33.3], ["M9", 826.5, 201.3], ["M9", 826.5, 207.3], ["M9", 826.5, 213.3], ["M9", 830.5, 201.3], ["M9", 830.5, 207.3], ["M9", 830.5, 213.3], ["M9", 834.5, 201.3], ["M9", 834.5, 207.3], ["M9", 834.5, 213.3], ["M9", 838.5, 201.3], ["M9", 838.5, 207.3], ["M9", 838.5, 213.3], ["M9", 826.5, 156.3], ["M9", 826.5, 162.3], ["M9", 826.5, 168.3], ["M9", 830.5, 156.3], ["M9", 830.5, 162.3], ["M9", 830.5, 168.3], ["M9", 834.5, 156.3], ["M9", 834.5, 162.3], ["M9", 834.5, 168.3], ["M9", 838.5, 156.3], ["M9", 838.5, 162.3], ["M9", 838.5, 168.3], ["M9", 826.5, 111.3], ["M9", 826.5, 117.3], ["M9", 826.5, 123.3], ["M9", 830.5, 111.3], ["M9", 830.5, 117.3], ["M9", 830.5, 123.3], ["M9", 834.5, 111.3], ["M9", 834.5, 117.3], ["M9", 834.5, 123.3], ["M9", 838.5, 111.3], ["M9", 838.5, 117.3], ["M9", 838.5, 123.3], ["M9", 826.5, 66.3], ["M9", 826.5, 72.3], ["M9", 826.5, 78.3], ["M9", 830.5, 66.3], ["M9", 830.5, 72.3], ["M9", 830.5, 78.3], ["M9", 834.5, 66.3], ["M9", 834.5, 72.3], ["M9", 834.5, 78.3], ["M9", 838.5, 66.3], ["M9", 838.5, 72.3], ["M9", 838.5, 78.3], ["M9", 826.5, 21.3], ["M9", 826.5, 27.3], ["M9", 826.5, 33.3], ["M9", 830.5, 21.3], ["M9", 830.5, 27.3], ["M9", 830.5, 33.3], ["M9", 834.5, 21.3], ["M9", 834.5, 27.3], ["M9", 834.5, 33.3], ["M9", 838.5, 21.3], ["M9", 838.5, 27.3], ["M9", 838.5, 33.3], ["M9", 916.5, 201.3], ["M9", 916.5, 207.3], ["M9", 916.5, 213.3], ["M9", 920.5, 201.3], ["M9", 920.5, 207.3], ["M9", 920.5, 213.3], ["M9", 924.5, 201.3], ["M9", 924.5, 207.3], ["M9", 924.5, 213.3], ["M9", 928.5, 201.3], ["M9", 928.5, 207.3], ["M9", 928.5, 213.3], ["M9", 916.5, 156.3], ["M9", 916.5, 162.3], ["M9", 916.5, 168.3], ["M9", 920.5, 156.3], ["M9", 920.5, 162.3], ["M9", 920.5, 168.3], ["M9", 924.5, 156.3], ["M9", 924.5, 162.3], ["M9", 924.5, 168.3], ["M9", 928.5, 156.3], ["M9", 928.5, 162.3], ["M9", 928.5, 168.3], ["M9", 916.5, 111.3], ["M9", 916.5, 117.3], ["M9", 916.5, 123.3], ["M9", 920.5, 111.3], ["M9", 920.5, 117.3], ["M9", 920.5, 123.3], ["M9", 924.5, 111.3], ["M9", 924.5, 117.3], ["M9", 924.5, 123.3], ["M9", 928.5, 111.3], ["M9", 928.5, 117.3], ["M9", 928.5, 123.3], ["M9", 916.5, 66.3], ["M9", 916.5, 72.3], ["M9", 916.5, 78.3], ["M9", 920.5, 66.3], ["M9", 920.5, 72.3], ["M9", 920.5, 78.3], ["M9", 924.5, 66.3], ["M9", 924.5, 72.3], ["M9", 924.5, 78.3], ["M9", 928.5, 66.3], ["M9", 928.5, 72.3], ["M9", 928.5, 78.3], ["M9", 916.5, 21.3], ["M9", 916.5, 27.3], ["M9", 916.5, 33.3], ["M9", 920.5, 21.3], ["M9", 920.5, 27.3], ["M9", 920.5, 33.3], ["M9", 924.5, 21.3], ["M9", 924.5, 27.3], ["M9", 924.5, 33.3], ["M9", 928.5, 21.3], ["M9", 928.5, 27.3], ["M9", 928.5, 33.3], ["M9", 1006.5, 201.3], ["M9", 1006.5, 207.3], ["M9", 1006.5, 213.3], ["M9", 1010.5, 201.3], ["M9", 1010.5, 207.3], ["M9", 1010.5, 213.3], ["M9", 1014.5, 201.3], ["M9", 1014.5, 207.3], ["M9", 1014.5, 213.3], ["M9", 1018.5, 201.3], ["M9", 1018.5, 207.3], ["M9", 1018.5, 213.3], ["M9", 1006.5, 156.3], ["M9", 1006.5, 162.3], ["M9", 1006.5, 168.3], ["M9", 1010.5, 156.3], ["M9", 1010.5, 162.3], ["M9", 1010.5, 168.3], ["M9", 1014.5, 156.3], ["M9", 1014.5, 162.3], ["M9", 1014.5, 168.3], ["M9", 1018.5, 156.3], ["M9", 1018.5, 162.3], ["M9", 1018.5, 168.3], ["M9", 1006.5, 111.3], ["M9", 1006.5, 117.3], ["M9", 1006.5, 123.3], ["M9", 1010.5, 111.3], ["M9", 1010.5, 117.3], ["M9", 1010.5, 123.3], ["M9", 1014.5, 111.3], ["M9", 1014.5, 117.3], ["M9", 1014.5, 123.3], ["M9", 1018.5, 111.3], ["M9", 1018.5, 117.3], ["M9", 1018.5, 123.3], ["M9", 1006.5, 66.3], ["M9", 1006.5, 72.3], ["M9", 1006.5, 78.3], ["M9", 1010.5, 66.3], ["M9", 1010.5, 72.3], ["M9", 1010.5, 78.3], ["M9", 1014.5, 66.3], ["M9", 1014.5, 72.3], ["M9", 1014.5, 78.3], ["M9", 1018.5, 66.3], ["M9", 1018.5, 72.3], ["M9", 1018.5, 78.3], ["M9", 1006.5, 21.3], ["M9", 1006.5, 27.3], ["M9", 1006.5, 33.3], ["M9", 1010.5, 21.3], ["M9", 1010.5, 27.3], ["M9", 1010.5, 33.3], ["M9", 1014.5, 21.3], ["M9", 1014.5, 27.3], ["M9", 1014.5, 33.3], ["M9", 1018.5, 21.3], ["M9", 1018.5, 27.3], ["M9", 1018.5, 33.3]]
sources.VSS = [["M9", 61.5, 201.3], ["M9", 61.5, 207.3], ["M9", 61.5, 213.3], ["M9", 65.5, 201.3], ["M9", 65.5, 207.3], ["M9", 65.5, 213.3], ["M9", 69.5, 201.3], ["M9", 69.5, 207.3], ["M9", 69.5, 213.3], ["M9", 73.5, 201.3], ["M9", 73.5, 207.3], ["M9", 73.5, 213.3], ["M9", 61.5, 156.3], ["M9", 61.5, 162.3], ["M9", 61.5, 168.3], ["M9", 65.5, 156.3], ["M9", 65.5, 162.3], ["M9", 65.5, 168.3], ["M9", 69.5, 156.3], ["M9", 69.5, 162.3], ["M9", 69.5, 168.3], ["M9", 73.5, 156.3], ["M9", 73.5, 162.3], ["M9", 73.5, 168.3], ["M9", 61.5, 111.3], ["M9", 61.5, 117.3], ["M9", 61.5, 123.3], ["M9", 65.5, 111.3], ["M9", 65.5, 117.3], ["M9", 65.5, 123.3], ["M9", 69.5, 111.3], ["M9", 69.5, 117.3], ["M9", 69.5, 123.3], ["M9", 73.5, 111.3], ["M9", 73.5, 117.3], ["M9", 73.5, 123.3], ["M9", 61.5, 66.3], ["M9", 61.5, 72.3], ["M9", 61.5, 78.3], ["M9", 65.5, 66.3], ["M9", 65.5, 72.3], ["M9", 65.5, 78.3], ["M9", 69.5, 66.3], ["M9", 69.5, 72.3], ["M9", 69.5, 78.3], ["M9", 73.5, 66.3], ["M9", 73.5, 72.3], ["M9", 73.5, 78.3], ["M9", 61.5, 21.3], ["M9", 61.5, 27.3], ["M9", 61.5, 33.3], ["M9", 65.5, 21.3], ["M9", 65.5, 27.3], ["M9", 65.5, 33.3], ["M9", 69.5, 21.3], ["M9", 69.5, 27.3], ["M9", 69.5, 33.3], ["M9", 73.5, 21.3], ["M9", 73.5, 27.3], ["M9", 73.5, 33.3], ["M9", 151.5, 201.3], ["M9", 151.5, 207.3], ["M9", 151.5, 213.3], ["M9", 155.5, 201.3], ["M9", 155.5, 207.3], ["M9", 155.5, 213.3], ["M9", 159.5, 201.3], ["M9", 159.5, 207.3], ["M9", 159.5, 213.3], ["M9", 163.5, 201.3], ["M9", 163.5, 207.3], ["M9", 163.5, 213.3], ["M9", 151.5, 156.3], ["M9", 151.5, 162.3], ["M9", 151.5, 168.3], ["M9", 155.5, 156.3], ["M9", 155.5, 162.3], ["M9", 155.5, 168.3], ["M9", 159.5, 156.3], ["M9", 159.5, 162.3], ["M9", 159.5, 168.3], ["M9", 163.5, 156.3], ["M9", 163.5, 162.3], ["M9", 163.5, 168.3], ["M9", 151.5, 111.3], ["M9", 151.5, 117.3], ["M9", 151.5, 123.3], ["M9", 155.5, 111.3], ["M9", 155.5, 117.3], ["M9", 155.5, 123.3], ["M9", 159.5, 111.3], ["M9", 159.5, 117.3], ["M9", 159.5, 123.3], ["M9", 163.5, 111.3], ["M9", 163.5, 117.3], ["M9", 163.5, 123.3], ["M9", 151.5, 66.3], ["M9", 151.5, 72.3], ["M9", 151.5, 78.3], ["M9", 155.5, 66.3], ["M9", 155.5, 72.3], ["M9", 155.5, 78.3], ["M9", 159.5, 66.3], ["M9", 159.5, 72.3], ["M9", 159.5, 78.3], ["M9", 163.5, 66.3], ["M9", 163.5, 72.3], ["M9", 163.5, 78.3], ["M9", 151.5, 21.3], ["M9", 151.5, 27.3], ["M9", 151.5, 33.3], ["M9", 155.5, 21.3], ["M9", 155.5, 27.3], ["M9", 155.5, 33.3], ["M9", 159.5, 21.3], ["M9", 159.5, 27.3], ["M9", 159.5, 33.3], ["M9", 163.5, 21.3], ["M9", 163.5, 27.3], ["M9", 163.5, 33.3], ["M9", 241.5, 201.3], ["M9", 241.5, 207.3], ["M9", 241.5, 213.3], ["M9", 245.5, 201.3], ["M9", 245.5, 207.3], ["M9", 245.5, 213.3], ["M9", 249.5, 201.3], ["M9", 249.5, 207.3], ["M9", 249.5, 213.3], ["M9", 253.5, 201.3], ["M9", 253.5, 207.3], ["M9", 253.5, 213.3], ["M9", 241.5, 156.3], ["M9", 241.5, 162.3], ["M9", 241.5, 168.3], ["M9", 245.5, 156.3], ["M9", 245.5, 162.3], ["M9", 245.5, 168.3], ["M9", 249.5, 156.3], ["M9", 249.5, 162.3], ["M9", 249.5, 168.3], ["M9", 253.5, 156.3], ["M9", 253.5, 162.3], ["M9", 253.5, 168.3], ["M9", 241.5, 111.3], ["M9", 241.5, 117.3], ["M9", 241.5, 123.3], ["M9", 245.5, 111.3], ["M9", 245.5, 117.3], ["M9", 245.5, 123.3], ["M9", 249.5, 111.3], ["M9", 249.5, 117.3], ["M9", 249.5, 123.3], ["M9", 253.5, 111.3], ["M9", 253.5, 117.3], ["M9", 253.5, 123.3], ["M9", 241.5, 66.3], ["M9", 241.5, 72.3], ["M9", 241.5, 78.3], ["M9", 245.5, 66.3], ["M9", 245.5, 72.3], ["M9", 245.5, 78.3], ["M9", 249.5, 66.3], ["M9", 249.5, 72.3], ["M9", 249.5, 78.3], ["M9", 253.5, 66.3], ["M9", 253.5, 72.3], ["M9", 253.5, 78.3], ["M9", 241.5, 21.3], ["M9", 241.5, 27.3], ["M9", 241.5, 33.3], ["M9", 245.5, 21.3], ["M9", 245.5, 27.3], ["M9", 245.5, 33.3], ["M9", 249.5, 21.3], ["M9", 249.5, 27.3], ["M9", 249.5, 33.3], ["M9", 253.5, 21.3], ["M9", 253.5, 27.3], ["M9", 253.5, 33.3], ["M9", 331.5, 201.3], ["M9", 331.5, 207.3], ["M9", 331.5, 213.3], ["M9", 335.5, 201.3], ["M9", 335.5, 207.3], ["M9", 335.5, 213.3], ["M9", 339.5, 201.3], ["M9", 339.5, 207.3], ["M9", 339.5, 213.3], ["M9", 343.5, 201.3], ["M9", 343.5, 207.3], ["M9", 343.5, 213.3], ["M9", 331.5, 156.3], ["M9", 331.5, 162.3], ["M9", 331.5, 168.3], ["M9", 335.5, 156.3], ["M9", 335.5, 162.3], ["M9", 335.5, 168.3], ["M9", 339.5, 156.3], ["M9", 339.5, 162.3], ["M9", 339.5, 168.3], ["M9", 343.5, 156.3], ["M9", 343.5, 162.3], ["M9", 343.5, 168.3], ["M9", 331.5, 111.3], ["M9", 331.5, 117.3], ["M9", 331.5, 123.3], ["M9", 335.5, 111.3], ["M9", 335.5, 117.3], ["M9", 335.5, 123.3], ["M9", 339.5, 111.3], ["M9", 339.5, 117.3], ["M9", 339.5, 123.3], ["M9", 343.5, 111.3], ["M9", 343.5, 117.3], ["M9", 343.5, 123.3], ["M9", 331.5, 66.3], ["M9", 331.5, 72.3], ["M9", 331.5, 78.3], ["M9", 335.5, 66.3], ["M9", 335.5, 72.3], ["M9", 335.5, 78.3], ["M9", 339.5, 66.3], ["M9", 339.5, 72.3], ["M9", 339.5, 78.3], ["M9", 343.5, 66.3], ["M9", 343.5, 72.3], ["M9", 343.5, 78.3], ["M9", 331.5, 21.3], ["M9", 331.5, 27.3], ["M9", 331.5, 33.3], ["M9", 335.5, 21.3], ["M9", 335.5, 27.3], ["M9", 335.5, 33.3], ["M9", 339.5, 21.3], ["M9", 339.5, 27.3], ["M9", 339.5, 33.3], ["M9", 343.5, 21.3], ["M9", 343.5, 27.3], ["M9", 343.5, 33.3], ["M9", 421.5, 201.3], ["M9", 421.5, 207.3], ["M9", 421.5, 213.3], ["M9", 425.5, 201.3], ["M9", 425.5, 207.3], ["M9", 425.5, 213.3], ["M9", 429.5, 201.3], ["M9", 429.5, 207.3], ["M9", 429.5, 213.3], ["M9", 433.5, 201.3], ["M9", 433.5, 207.3], ["M9", 433.5, 213.3], ["M9", 421.5, 156.3], ["M9", 421.5, 162.3], ["M9", 421.5, 168.3], ["M9", 425.5, 156.3], ["M9", 425.5, 162.3], ["M9", 425.5, 168.3], ["M9", 429.5, 156.3], ["M9", 429.5, 162.3], ["M9", 429.5, 168.3], ["M9", 433.5, 156.3], ["M9", 433.5, 162.3], ["M9", 433.5, 168.3], ["M9", 421.5, 111.3], ["M9", 421.5, 117.3], ["M9", 421.5, 123.3], ["M9", 425.5, 111.3], ["M9", 425.5, 117.3], ["M9", 425.5, 123.3], ["M9", 429.5, 111.3], ["M9", 429.5, 117.3], ["M9", 429.5, 123.3], ["M9", 433.5, 111.3], ["M9", 433.5, 117.3], ["M9", 433.5, 123.3], ["M9", 421.5, 66.3], ["M9", 421.5, 72.3], ["M9", 421.5, 78.3], ["M9", 425.5, 66.3], ["M9", 425.5, 72.3], ["M9", 425.5, 78.3], ["M9", 429.5, 66.3], ["M9", 429.5, 72.3], ["M9", 429.5, 78.3], ["M9", 433.5, 66.3], ["M9", 433.5, 72.3], ["M9", 433.5, 78.3], ["M9", 421.5, 21.3], ["M9", 421.5, 27.3], ["M9", 421.5, 33.3], ["M9", 425.5, 21.3], ["M9", 425.5, 27.3], ["M9", 425.5, 33.3], ["M9", 429.5, 21.3], ["M9", 429.5, 27.3], ["M9", 429.5, 33.3], ["M9", 433.5, 21.3], ["M9", 433.5, 27.3], ["M9", 433.5, 33.3], ["M9", 511.5, 201.3], ["M9", 511.5, 207.3], ["M9", 511.5, 213.3], ["M9", 515.5, 201.3], ["M9", 515.5, 207.3], ["M9", 515.5, 213.3], ["M9", 519.5, 201.3], ["M9", 519.5, 207.3], ["M9", 519.5, 213.3], ["M9", 523.5, 201.3], ["M9", 523.5, 207.3], ["M9", 523.5, 213.3], ["M9", 511.5, 156.3], ["M9", 511.5, 162.3], ["M9", 511.5, 168.3], ["M9", 515.5, 156.3], ["M9", 515.5, 162.3], ["M9", 515.5, 168.3], ["M9", 519.5, 156.3], ["M9", 519.5, 162.3], ["M9", 519.5, 168.3], ["M9", 523.5, 156.3], ["M9", 523.5, 162.3], ["M9", 523.5, 168.3], ["M9", 511.5, 111.3], ["M9", 511.5, 117.3], ["M9", 511.5, 123.3], ["M9", 515.5, 111.3], ["M9", 515.5, 117.3], ["M9", 515.5, 123.3], ["M9", 519.5, 111.3], ["M9", 519.5, 117.3], ["M9", 519.5, 123.3], ["M9", 523.5, 111.3], ["M9", 523.5, 117.3], ["M9", 523.5, 123.3], ["M9", 511.5, 66.3], ["M9", 511.5, 72.3], ["M9", 511.5, 78.3], ["M9", 515.5, 66.3], ["M9", 515.5, 72.3], ["M9", 515.5, 78.3], ["M9", 519.5, 66.3], ["M9", 519.5, 72.3], ["M9", 519.5, 78.3], ["M9", 523.5, 66.3], ["M9", 523.5, 72.3], ["M9", 523.5, 78.3], ["M9", 511.5, 21.3], ["M9", 511.5, 27.3], ["M9", 511.5, 33.3], ["M9", 515.5, 21.3], ["M9", 515.5, 27.3], ["M9", 515.5, 33.3], ["M9", 519.5, 21.3], ["M9", 519.5, 27.3], ["M9", 519.5, 33.3], ["M9", 523.5, 21.3], ["M9", 523.5, 27.3], ["M9", 523.5, 33.3], ["M9", 601.5, 201.3], ["M9", 601.5, 207.3], ["M9", 601.5, 213.3], ["M9", 605.5, 201.3], ["M9", 605.5, 207.3], ["M9", 605.5, 213.3], ["M9", 609.5, 201.3], ["M9", 609.5, 207.3], ["M9", 609.5, 213.3], ["M9", 613.5, 201.3], ["M9", 613.5, 207.3], ["M9", 613.5, 213.3], ["M9", 601.5, 156.3], ["M9", 601.5, 162.3], ["M9", 601.5, 168.3], ["M9", 605.5, 156.3], ["M9", 605.5, 162.3], ["M9", 605.5, 168.3], ["M9", 609.5, 156.3], ["M9", 609.5, 162.3], ["M9", 609.5, 168.3], ["M9", 613.5, 156.3], ["M9", 613.5, 162.3], ["M9", 613.5, 168.3], ["M9", 601.5, 111.3], ["M9", 601.5, 117.3], ["M9", 601.5, 123.3], ["M9", 605.5, 111.3], ["M9", 605.5, 117.3], ["M9", 605.5, 123.3], ["M9", 609.5, 111.3], ["M9", 609.5, 117.3], ["M9", 609.5, 123.3], ["M9", 613.5, 111.3], ["M9", 613.5, 117.3], ["M9", 613.5, 123.3], ["M9", 601.5, 66.3], ["M9", 601.5, 72.3], ["M9", 601.5, 78.3], ["M9", 605.5, 66.3], ["M9", 605.5, 72.3], ["M9", 605.5, 78.3], ["M9", 609.5, 66.3], ["M9", 609.5, 72.3], ["M9", 609.5, 78.3], ["M9", 613.5, 66.3], ["M9", 613.5, 72.3], ["M9", 613.5, 78.3], ["M9", 601.5, 21.3], ["M9", 601.5, 27.3], ["M9", 601.5, 33.3], ["M9", 605.5, 21.3], ["M9", 605.5, 27.3], ["M9", 605.5, 33.3], ["M9", 609.5, 21.3], ["M9", 609.5, 27.3], ["M9", 609.5, 33.3], ["M9", 613.5, 21.3], ["M9", 613.5, 27.3], ["M9", 613.5, 33.3], ["M9", 691.5, 201.3], ["M9", 691.5, 207.3], ["M9", 691.5, 213.3], ["M9", 695.5, 201.3], ["M9", 695.5, 207.3], ["M9", 695.5, 213.3], ["M9", 699.5, 201.3], ["M9", 699.5, 207.3], ["M9", 699.5, 213.3], ["M9", 703.5, 201.3], ["M9", 703.5, 207.3], ["M9", 703.5, 213.3], ["M9", 691.5, 156.3], ["M9", 691.5, 162.3], ["M9", 691.5, 168.3], ["M9", 695.5, 156.3], ["M9", 695.5, 162.3], ["M9", 695.5, 168.3], ["M9", 699.5, 156.3], ["M9", 699.5, 162.3], ["M9", 699.5, 168.3], ["M9", 703.5, 156.3], ["M9", 703.5, 162.3], ["M9", 703.5, 168.3], ["M9", 691.5, 111.3], ["M9", 691.5, 117.3], ["M9", 691.5, 123.3], ["M9", 695.5, 111.3], ["M9", 695.5, 117.3], ["M9", 695.5, 123.3], ["M9", 699.5, 111.3], ["M9", 699.5, 117.3], ["M9", 699.5, 123.3], ["M9", 703.5, 111.3], ["M9", 703.5, 117.3], ["M9", 703.5, 123.3], ["M9", 691.5, 66.3], ["M9", 691.5, 72.3], ["M9", 691.5, 78.3], ["M9", 695.5, 66.3], ["M9", 695.5, 72.3], ["M9", 695.5, 78.3], ["M9", 699.5, 66.3], ["M9", 699.5, 72.3], ["M9", 699.5, 78.3], ["M9", 703.5, 66.3], ["M9", 703.5, 72.3], ["M9", 703.5, 78.3], ["M9", 691.5, 21.3], ["M9", 691.5, 27.3], ["M9", 691.5, 33.3], ["M9", 695.5, 21.3], ["M9", 695.5, 27.3], ["M9", 695.5, 33.3], ["M9", 699.5, 21.3], ["M9", 699.5, 27.3], ["M9", 699.5, 33.3], ["M9", 703.5, 21.3], ["M9", 703.5, 27.3], ["M9", 703.5, 33.3], ["M9", 781.5, 201.3], ["M9", 781.5, 207.3], ["M9", 781.5, 213.3], ["M9", 785.5, 201.3], ["M9", 785.5, 207.3], ["M9", 785.5, 213.3], ["M9", 789.5, 201.3], ["M9", 789.5, 207.3], ["M9", 789.5, 213.3], ["M9", 793.5, 201.3], ["M9", 793.5, 207.3], ["M9", 793.5, 213.3], ["M9", 781.5, 156.3], ["M9", 781.5, 162.3], ["M9", 781.5, 168.3], ["M9", 785.5, 156.3], ["M9", 785.5, 162.3], ["M9", 785.5, 168.3], ["M9", 789.5, 156.3], ["M9", 789.5, 162.3], ["M9", 789.5, 168.3], ["M9", 793.5, 156.3], ["M9", 793.5, 162.3], ["M9", 793.5, 168.3], ["M9", 781.5, 111.3], ["M9", 781.5, 117.3], ["M9", 781.5, 123.3], ["M9", 785.5, 111.3], ["M9", 785.5, 117.3], ["M9", 785.5, 123.3], ["M9", 789.5, 111.3], ["M9", 789.5, 117.3], ["M9", 789.5, 123.3], ["M9", 793.5, 111.3], ["M9", 793.5, 117.3], ["M9", 793.5, 123.3], ["M9", 781.5, 66.3], ["M9", 781.5, 72.3], ["M9", 781.5, 78.3], ["M9", 785.5, 66.3], ["M9", 785.5, 72.3], ["M9", 785.5, 78.3], ["M9", 789.5, 66.3], ["M9", 789.5, 72.3], ["M9", 789.5, 78.3], ["M9", 793.5, 66.3], ["M9", 793.5, 72.3], ["M9", 793.5, 78.3], ["M9", 781.5, 21.3], ["M9", 781.5, 27.3], ["M9", 781.5, 33.3], ["M9", 785.5, 21.3], ["M9", 785.5, 27.3], ["M9", 785.5, 33.3], ["M9", 789.5, 21.3], ["M9", 789.5, 27.3], ["M9", 789.5, 33.3], ["M9", 793.5, 21.3], ["M9", 793.5, 27.3], ["M9", 793.5, 33.3], ["M9", 871.5, 201.3], ["M9", 871.5, 207.3], ["M9", 871.5, 213.3], ["M9", 875.5, 201.3], ["M9", 875.5, 207.3], ["M9", 875.5, 213.3], ["M9", 879.5, 201.3], ["M9", 879.5, 207.3], ["M9", 879.5, 213.3], ["M9", 883.5, 201.3], ["M9", 883.5, 207.3], ["M9", 883.5, 213.3], ["M9", 871.5, 156.3], ["M9", 871.5, 162.3], ["M9", 871.5, 168.3], ["M9", 875.5, 156.3], ["M9", 875.5, 162.3], ["M9", 875.5, 168.3], ["M9", 879.5, 156.3], ["M9", 879.5, 162.3], ["M9", 879.5, 168.3], ["M9", 883.5, 156.3], ["M9", 883.5, 162.3], ["M9", 883.5, 168.3], ["M9", 871.5, 111.3], ["M9", 871.5, 117.3], ["M9", 871.5, 123.3], ["M9", 875.5, 111.3], ["M9", 875.5, 117.3], ["M9", 875.5, 123.3], ["M9", 879.5, 111.3], ["M9", 879.5, 117.3], ["M9", 879.5, 123.3], ["M9", 883.5, 111.3], ["M9", 883.5, 117.3], ["M9", 883.5, 123.3], ["M9", 871.5, 66.3], ["M9", 871.5, 72.3], ["M9", 871.5, 78.3], ["M9", 875.5, 66.3], ["M9", 875.5, 72.3], ["M9", 875.5, 78.3], ["M9", 879.5, 66.3], ["M9", 879.5, 72.3], ["M9", 879.5, 78.3], ["M9", 883.5, 66.3], ["M9", 883.5, 72.3], ["M9", 883.5, 78.3], ["M9", 871.5, 21.3], ["M9", 871.5, 27.3], ["M9", 871.5, 33.3], ["M9", 875.5, 21.3], ["M9", 875.5, 27.3], ["M9", 875.5, 33.3], ["M9", 879.5, 21.3], ["M9", 879.5, 27.3], ["M9", 879.5, 33.3], ["M9", 883.5, 21.3], ["M9", 883.5, 27.3], ["M9", 883.5, 33.3], ["M9", 961.5, 201.3], ["M9", 961.5, 207.3], ["M9", 961.5, 213.3], ["M9", 965.5, 201.3], ["M9", 965.5, 207.3], ["M9", 965.5, 213.3], ["M9", 969.5, 201.3], ["M9", 969.5, 207.3], ["M9", 969.5, 213.3], ["M9", 973.5, 201.3], ["M9", 973.5, 207.3], ["M9", 973.5, 213.3], ["M9", 961.5, 156.3], ["M9", 961.5, 162.3], ["M9", 961.5, 168.3], ["M9", 965.5, 156.3], ["M9", 965.5, 162.3], ["M9", 965.5, 168.3], ["M9", 969.5, 156.3], ["M9", 969.5, 162.3], ["M9", 969.5, 168.3], ["M9", 973.5, 156.3], ["M9", 973.5, 162.3], ["M9", 973.5, 168.3], ["M9", 961.5, 111.3], ["M9", 961.5, 117.3], ["M9", 961.5, 123.3], ["M9", 965.5, 111.3], ["M9", 965.5, 117.3], ["M9", 965.5, 123.3], ["M9", 969.5, 111.3], ["M9", 969.5, 117.3], ["M9", 969.5, 123.3], ["M9", 973.5, 111.3], ["M9", 973.5, 117.3], ["M9", 973.5, 123.3], ["M9", 961.5, 66.3], ["M9", 961.5, 72.3], ["M9", 961.5, 78.3], ["M9", 965.5, 66.3], ["M9", 965.5, 72.3], ["M9", 965.5, 78.3], ["M9", 969.5, 66.3], ["M9", 969.5, 72.3], ["M9", 969.5, 78.3], ["M9", 973.5, 66.3], ["M9", 973.5, 72.3], ["M9", 973.5, 78.3], ["M9", 961.5, 21.3], ["M9", 961.5, 27.3], ["M9", 961.5, 33.3], ["M9", 965.5, 21.3], ["M9", 965.5, 27.3], ["M9", 965.5, 33.3], ["M9", 969.5, 21.3], ["M9", 969.5, 27.3], ["M9", 969.5, 33.3], ["M9", 973.5, 21.3], ["M9", 973.5, 27.3], ["M9", 973.5, 33.3]]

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
