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
sources.VDD = [["M9", 16.5, 205.6], ["M9", 16.5, 211.6], ["M9", 16.5, 217.6], ["M9", 20.5, 205.6], ["M9", 20.5, 211.6], ["M9", 20.5, 217.6], ["M9", 24.5, 205.6], ["M9", 24.5, 211.6], ["M9", 24.5, 217.6], ["M9", 28.5, 205.6], ["M9", 28.5, 211.6], ["M9", 28.5, 217.6], ["M9", 16.5, 160.6], ["M9", 16.5, 166.6], ["M9", 16.5, 172.6], ["M9", 20.5, 160.6], ["M9", 20.5, 166.6], ["M9", 20.5, 172.6], ["M9", 24.5, 160.6], ["M9", 24.5, 166.6], ["M9", 24.5, 172.6], ["M9", 28.5, 160.6], ["M9", 28.5, 166.6], ["M9", 28.5, 172.6], ["M9", 16.5, 115.6], ["M9", 16.5, 121.6], ["M9", 16.5, 127.6], ["M9", 20.5, 115.6], ["M9", 20.5, 121.6], ["M9", 20.5, 127.6], ["M9", 24.5, 115.6], ["M9", 24.5, 121.6], ["M9", 24.5, 127.6], ["M9", 28.5, 115.6], ["M9", 28.5, 121.6], ["M9", 28.5, 127.6], ["M9", 16.5, 70.6], ["M9", 16.5, 76.6], ["M9", 16.5, 82.6], ["M9", 20.5, 70.6], ["M9", 20.5, 76.6], ["M9", 20.5, 82.6], ["M9", 24.5, 70.6], ["M9", 24.5, 76.6], ["M9", 24.5, 82.6], ["M9", 28.5, 70.6], ["M9", 28.5, 76.6], ["M9", 28.5, 82.6], ["M9", 16.5, 25.6], ["M9", 16.5, 31.6], ["M9", 16.5, 37.6], ["M9", 20.5, 25.6], ["M9", 20.5, 31.6], ["M9", 20.5, 37.6], ["M9", 24.5, 25.6], ["M9", 24.5, 31.6], ["M9", 24.5, 37.6], ["M9", 28.5, 25.6], ["M9", 28.5, 31.6], ["M9", 28.5, 37.6], ["M9", 106.5, 205.6], ["M9", 106.5, 211.6], ["M9", 106.5, 217.6], ["M9", 110.5, 205.6], ["M9", 110.5, 211.6], ["M9", 110.5, 217.6], ["M9", 114.5, 205.6], ["M9", 114.5, 211.6], ["M9", 114.5, 217.6], ["M9", 118.5, 205.6], ["M9", 118.5, 211.6], ["M9", 118.5, 217.6], ["M9", 106.5, 160.6], ["M9", 106.5, 166.6], ["M9", 106.5, 172.6], ["M9", 110.5, 160.6], ["M9", 110.5, 166.6], ["M9", 110.5, 172.6], ["M9", 114.5, 160.6], ["M9", 114.5, 166.6], ["M9", 114.5, 172.6], ["M9", 118.5, 160.6], ["M9", 118.5, 166.6], ["M9", 118.5, 172.6], ["M9", 106.5, 115.6], ["M9", 106.5, 121.6], ["M9", 106.5, 127.6], ["M9", 110.5, 115.6], ["M9", 110.5, 121.6], ["M9", 110.5, 127.6], ["M9", 114.5, 115.6], ["M9", 114.5, 121.6], ["M9", 114.5, 127.6], ["M9", 118.5, 115.6], ["M9", 118.5, 121.6], ["M9", 118.5, 127.6], ["M9", 106.5, 70.6], ["M9", 106.5, 76.6], ["M9", 106.5, 82.6], ["M9", 110.5, 70.6], ["M9", 110.5, 76.6], ["M9", 110.5, 82.6], ["M9", 114.5, 70.6], ["M9", 114.5, 76.6], ["M9", 114.5, 82.6], ["M9", 118.5, 70.6], ["M9", 118.5, 76.6], ["M9", 118.5, 82.6], ["M9", 106.5, 25.6], ["M9", 106.5, 31.6], ["M9", 106.5, 37.6], ["M9", 110.5, 25.6], ["M9", 110.5, 31.6], ["M9", 110.5, 37.6], ["M9", 114.5, 25.6], ["M9", 114.5, 31.6], ["M9", 114.5, 37.6], ["M9", 118.5, 25.6], ["M9", 118.5, 31.6], ["M9", 118.5, 37.6], ["M9", 196.5, 205.6], ["M9", 196.5, 211.6], ["M9", 196.5, 217.6], ["M9", 200.5, 205.6], ["M9", 200.5, 211.6], ["M9", 200.5, 217.6], ["M9", 204.5, 205.6], ["M9", 204.5, 211.6], ["M9", 204.5, 217.6], ["M9", 208.5, 205.6], ["M9", 208.5, 211.6], ["M9", 208.5, 217.6], ["M9", 196.5, 160.6], ["M9", 196.5, 166.6], ["M9", 196.5, 172.6], ["M9", 200.5, 160.6], ["M9", 200.5, 166.6], ["M9", 200.5, 172.6], ["M9", 204.5, 160.6], ["M9", 204.5, 166.6], ["M9", 204.5, 172.6], ["M9", 208.5, 160.6], ["M9", 208.5, 166.6], ["M9", 208.5, 172.6], ["M9", 196.5, 115.6], ["M9", 196.5, 121.6], ["M9", 196.5, 127.6], ["M9", 200.5, 115.6], ["M9", 200.5, 121.6], ["M9", 200.5, 127.6], ["M9", 204.5, 115.6], ["M9", 204.5, 121.6], ["M9", 204.5, 127.6], ["M9", 208.5, 115.6], ["M9", 208.5, 121.6], ["M9", 208.5, 127.6], ["M9", 196.5, 70.6], ["M9", 196.5, 76.6], ["M9", 196.5, 82.6], ["M9", 200.5, 70.6], ["M9", 200.5, 76.6], ["M9", 200.5, 82.6], ["M9", 204.5, 70.6], ["M9", 204.5, 76.6], ["M9", 204.5, 82.6], ["M9", 208.5, 70.6], ["M9", 208.5, 76.6], ["M9", 208.5, 82.6], ["M9", 196.5, 25.6], ["M9", 196.5, 31.6], ["M9", 196.5, 37.6], ["M9", 200.5, 25.6], ["M9", 200.5, 31.6], ["M9", 200.5, 37.6], ["M9", 204.5, 25.6], ["M9", 204.5, 31.6], ["M9", 204.5, 37.6], ["M9", 208.5, 25.6], ["M9", 208.5, 31.6], ["M9", 208.5, 37.6], ["M9", 286.5, 205.6], ["M9", 286.5, 211.6], ["M9", 286.5, 217.6], ["M9", 290.5, 205.6], ["M9", 290.5, 211.6], ["M9", 290.5, 217.6], ["M9", 294.5, 205.6], ["M9", 294.5, 211.6], ["M9", 294.5, 217.6], ["M9", 298.5, 205.6], ["M9", 298.5, 211.6], ["M9", 298.5, 217.6], ["M9", 286.5, 160.6], ["M9", 286.5, 166.6], ["M9", 286.5, 172.6], ["M9", 290.5, 160.6], ["M9", 290.5, 166.6], ["M9", 290.5, 172.6], ["M9", 294.5, 160.6], ["M9", 294.5, 166.6], ["M9", 294.5, 172.6], ["M9", 298.5, 160.6], ["M9", 298.5, 166.6], ["M9", 298.5, 172.6], ["M9", 286.5, 115.6], ["M9", 286.5, 121.6], ["M9", 286.5, 127.6], ["M9", 290.5, 115.6], ["M9", 290.5, 121.6], ["M9", 290.5, 127.6], ["M9", 294.5, 115.6], ["M9", 294.5, 121.6], ["M9", 294.5, 127.6], ["M9", 298.5, 115.6], ["M9", 298.5, 121.6], ["M9", 298.5, 127.6], ["M9", 286.5, 70.6], ["M9", 286.5, 76.6], ["M9", 286.5, 82.6], ["M9", 290.5, 70.6], ["M9", 290.5, 76.6], ["M9", 290.5, 82.6], ["M9", 294.5, 70.6], ["M9", 294.5, 76.6], ["M9", 294.5, 82.6], ["M9", 298.5, 70.6], ["M9", 298.5, 76.6], ["M9", 298.5, 82.6], ["M9", 286.5, 25.6], ["M9", 286.5, 31.6], ["M9", 286.5, 37.6], ["M9", 290.5, 25.6], ["M9", 290.5, 31.6], ["M9", 290.5, 37.6], ["M9", 294.5, 25.6], ["M9", 294.5, 31.6], ["M9", 294.5, 37.6], ["M9", 298.5, 25.6], ["M9", 298.5, 31.6], ["M9", 298.5, 37.6], ["M9", 376.5, 205.6], ["M9", 376.5, 211.6], ["M9", 376.5, 217.6], ["M9", 380.5, 205.6], ["M9", 380.5, 211.6], ["M9", 380.5, 217.6], ["M9", 384.5, 205.6], ["M9", 384.5, 211.6], ["M9", 384.5, 217.6], ["M9", 388.5, 205.6], ["M9", 388.5, 211.6], ["M9", 388.5, 217.6], ["M9", 376.5, 160.6], ["M9", 376.5, 166.6], ["M9", 376.5, 172.6], ["M9", 380.5, 160.6], ["M9", 380.5, 166.6], ["M9", 380.5, 172.6], ["M9", 384.5, 160.6], ["M9", 384.5, 166.6], ["M9", 384.5, 172.6], ["M9", 388.5, 160.6], ["M9", 388.5, 166.6], ["M9", 388.5, 172.6], ["M9", 376.5, 115.6], ["M9", 376.5, 121.6], ["M9", 376.5, 127.6], ["M9", 380.5, 115.6], ["M9", 380.5, 121.6], ["M9", 380.5, 127.6], ["M9", 384.5, 115.6], ["M9", 384.5, 121.6], ["M9", 384.5, 127.6], ["M9", 388.5, 115.6], ["M9", 388.5, 121.6], ["M9", 388.5, 127.6], ["M9", 376.5, 70.6], ["M9", 376.5, 76.6], ["M9", 376.5, 82.6], ["M9", 380.5, 70.6], ["M9", 380.5, 76.6], ["M9", 380.5, 82.6], ["M9", 384.5, 70.6], ["M9", 384.5, 76.6], ["M9", 384.5, 82.6], ["M9", 388.5, 70.6], ["M9", 388.5, 76.6], ["M9", 388.5, 82.6], ["M9", 376.5, 25.6], ["M9", 376.5, 31.6], ["M9", 376.5, 37.6], ["M9", 380.5, 25.6], ["M9", 380.5, 31.6], ["M9", 380.5, 37.6], ["M9", 384.5, 25.6], ["M9", 384.5, 31.6], ["M9", 384.5, 37.6], ["M9", 388.5, 25.6], ["M9", 388.5, 31.6], ["M9", 388.5, 37.6], ["M9", 466.5, 205.6], ["M9", 466.5, 211.6], ["M9", 466.5, 217.6], ["M9", 470.5, 205.6], ["M9", 470.5, 211.6], ["M9", 470.5, 217.6], ["M9", 474.5, 205.6], ["M9", 474.5, 211.6], ["M9", 474.5, 217.6], ["M9", 478.5, 205.6], ["M9", 478.5, 211.6], ["M9", 478.5, 217.6], ["M9", 466.5, 160.6], ["M9", 466.5, 166.6], ["M9", 466.5, 172.6], ["M9", 470.5, 160.6], ["M9", 470.5, 166.6], ["M9", 470.5, 172.6], ["M9", 474.5, 160.6], ["M9", 474.5, 166.6], ["M9", 474.5, 172.6], ["M9", 478.5, 160.6], ["M9", 478.5, 166.6], ["M9", 478.5, 172.6], ["M9", 466.5, 115.6], ["M9", 466.5, 121.6], ["M9", 466.5, 127.6], ["M9", 470.5, 115.6], ["M9", 470.5, 121.6], ["M9", 470.5, 127.6], ["M9", 474.5, 115.6], ["M9", 474.5, 121.6], ["M9", 474.5, 127.6], ["M9", 478.5, 115.6], ["M9", 478.5, 121.6], ["M9", 478.5, 127.6], ["M9", 466.5, 70.6], ["M9", 466.5, 76.6], ["M9", 466.5, 82.6], ["M9", 470.5, 70.6], ["M9", 470.5, 76.6], ["M9", 470.5, 82.6], ["M9", 474.5, 70.6], ["M9", 474.5, 76.6], ["M9", 474.5, 82.6], ["M9", 478.5, 70.6], ["M9", 478.5, 76.6], ["M9", 478.5, 82.6], ["M9", 466.5, 25.6], ["M9", 466.5, 31.6], ["M9", 466.5, 37.6], ["M9", 470.5, 25.6], ["M9", 470.5, 31.6], ["M9", 470.5, 37.6], ["M9", 474.5, 25.6], ["M9", 474.5, 31.6], ["M9", 474.5, 37.6], ["M9", 478.5, 25.6], ["M9", 478.5, 31.6], ["M9", 478.5, 37.6], ["M9", 556.5, 205.6], ["M9", 556.5, 211.6], ["M9", 556.5, 217.6], ["M9", 560.5, 205.6], ["M9", 560.5, 211.6], ["M9", 560.5, 217.6], ["M9", 564.5, 205.6], ["M9", 564.5, 211.6], ["M9", 564.5, 217.6], ["M9", 568.5, 205.6], ["M9", 568.5, 211.6], ["M9", 568.5, 217.6], ["M9", 556.5, 160.6], ["M9", 556.5, 166.6], ["M9", 556.5, 172.6], ["M9", 560.5, 160.6], ["M9", 560.5, 166.6], ["M9", 560.5, 172.6], ["M9", 564.5, 160.6], ["M9", 564.5, 166.6], ["M9", 564.5, 172.6], ["M9", 568.5, 160.6], ["M9", 568.5, 166.6], ["M9", 568.5, 172.6], ["M9", 556.5, 115.6], ["M9", 556.5, 121.6], ["M9", 556.5, 127.6], ["M9", 560.5, 115.6], ["M9", 560.5, 121.6], ["M9", 560.5, 127.6], ["M9", 564.5, 115.6], ["M9", 564.5, 121.6], ["M9", 564.5, 127.6], ["M9", 568.5, 115.6], ["M9", 568.5, 121.6], ["M9", 568.5, 127.6], ["M9", 556.5, 70.6], ["M9", 556.5, 76.6], ["M9", 556.5, 82.6], ["M9", 560.5, 70.6], ["M9", 560.5, 76.6], ["M9", 560.5, 82.6], ["M9", 564.5, 70.6], ["M9", 564.5, 76.6], ["M9", 564.5, 82.6], ["M9", 568.5, 70.6], ["M9", 568.5, 76.6], ["M9", 568.5, 82.6], ["M9", 556.5, 25.6], ["M9", 556.5, 31.6], ["M9", 556.5, 37.6], ["M9", 560.5, 25.6], ["M9", 560.5, 31.6], ["M9", 560.5, 37.6], ["M9", 564.5, 25.6], ["M9", 564.5, 31.6], ["M9", 564.5, 37.6], ["M9", 568.5, 25.6], ["M9", 568.5, 31.6], ["M9", 568.5, 37.6], ["M9", 646.5, 205.6], ["M9", 646.5, 211.6], ["M9", 646.5, 217.6], ["M9", 650.5, 205.6], ["M9", 650.5, 211.6], ["M9", 650.5, 217.6], ["M9", 654.5, 205.6], ["M9", 654.5, 211.6], ["M9", 654.5, 217.6], ["M9", 658.5, 205.6], ["M9", 658.5, 211.6], ["M9", 658.5, 217.6], ["M9", 646.5, 160.6], ["M9", 646.5, 166.6], ["M9", 646.5, 172.6], ["M9", 650.5, 160.6], ["M9", 650.5, 166.6], ["M9", 650.5, 172.6], ["M9", 654.5, 160.6], ["M9", 654.5, 166.6], ["M9", 654.5, 172.6], ["M9", 658.5, 160.6], ["M9", 658.5, 166.6], ["M9", 658.5, 172.6], ["M9", 646.5, 115.6], ["M9", 646.5, 121.6], ["M9", 646.5, 127.6], ["M9", 650.5, 115.6], ["M9", 650.5, 121.6], ["M9", 650.5, 127.6], ["M9", 654.5, 115.6], ["M9", 654.5, 121.6], ["M9", 654.5, 127.6], ["M9", 658.5, 115.6], ["M9", 658.5, 121.6], ["M9", 658.5, 127.6], ["M9", 646.5, 70.6], ["M9", 646.5, 76.6], ["M9", 646.5, 82.6], ["M9", 650.5, 70.6], ["M9", 650.5, 76.6], ["M9", 650.5, 82.6], ["M9", 654.5, 70.6], ["M9", 654.5, 76.6], ["M9", 654.5, 82.6], ["M9", 658.5, 70.6], ["M9", 658.5, 76.6], ["M9", 658.5, 82.6], ["M9", 646.5, 25.6], ["M9", 646.5, 31.6], ["M9", 646.5, 37.6], ["M9", 650.5, 25.6], ["M9", 650.5, 31.6], ["M9", 650.5, 37.6], ["M9", 654.5, 25.6], ["M9", 654.5, 31.6], ["M9", 654.5, 37.6], ["M9", 658.5, 25.6], ["M9", 658.5, 31.6], ["M9", 658.5, 37.6], ["M9", 736.5, 205.6], ["M9", 736.5, 211.6], ["M9", 736.5, 217.6], ["M9", 740.5, 205.6], ["M9", 740.5, 211.6], ["M9", 740.5, 217.6], ["M9", 744.5, 205.6], ["M9", 744.5, 211.6], ["M9", 744.5, 217.6], ["M9", 748.5, 205.6], ["M9", 748.5, 211.6], ["M9", 748.5, 217.6], ["M9", 736.5, 160.6], ["M9", 736.5, 166.6], ["M9", 736.5, 172.6], ["M9", 740.5, 160.6], ["M9", 740.5, 166.6], ["M9", 740.5, 172.6], ["M9", 744.5, 160.6], ["M9", 744.5, 166.6], ["M9", 744.5, 172.6], ["M9", 748.5, 160.6], ["M9", 748.5, 166.6], ["M9", 748.5, 172.6], ["M9", 736.5, 115.6], ["M9", 736.5, 121.6], ["M9", 736.5, 127.6], ["M9", 740.5, 115.6], ["M9", 740.5, 121.6], ["M9", 740.5, 127.6], ["M9", 744.5, 115.6], ["M9", 744.5, 121.6], ["M9", 744.5, 127.6], ["M9", 748.5, 115.6], ["M9", 748.5, 121.6], ["M9", 748.5, 127.6], ["M9", 736.5, 70.6], ["M9", 736.5, 76.6], ["M9", 736.5, 82.6], ["M9", 740.5, 70.6], ["M9", 740.5, 76.6], ["M9", 740.5, 82.6], ["M9", 744.5, 70.6], ["M9", 744.5, 76.6], ["M9", 744.5, 82.6], ["M9", 748.5, 70.6], ["M9", 748.5, 76.6], ["M9", 748.5, 82.6], ["M9", 736.5, 25.6], ["M9", 736.5, 31.6], ["M9", 736.5, 37.6], ["M9", 740.5, 25.6], ["M9", 740.5, 31.6], ["M9", 740.5, 37.6], ["M9", 744.5, 25.6], ["M9", 744.5, 31.6], ["M9", 744.5, 37.6], ["M9", 748.5, 25.6], ["M9", 748.5, 31.6], ["M9", 748.5, 37.6], ["M9", 826.5, 205.6], ["M9", 826.5, 211.6], ["M9", 826.5, 217.6], ["M9", 830.5, 205.6], ["M9", 830.5, 211.6], ["M9", 830.5, 217.6], ["M9", 834.5, 205.6], ["M9", 834.5, 211.6], ["M9", 834.5, 217.6], ["M9", 838.5, 205.6], ["M9", 838.5, 211.6], ["M9", 838.5, 217.6], ["M9", 826.5, 160.6], ["M9", 826.5, 166.6], ["M9", 826.5, 172.6], ["M9", 830.5, 160.6], ["M9", 830.5, 166.6], ["M9", 830.5, 172.6], ["M9", 834.5, 160.6], ["M9", 834.5, 166.6], ["M9", 834.5, 172.6], ["M9", 838.5, 160.6], ["M9", 838.5, 166.6], ["M9", 838.5, 172.6], ["M9", 826.5, 115.6], ["M9", 826.5, 121.6], ["M9", 826.5, 127.6], ["M9", 830.5, 115.6], ["M9", 830.5, 121.6], ["M9", 830.5, 127.6], ["M9", 834.5, 115.6], ["M9", 834.5, 121.6], ["M9", 834.5, 127.6], ["M9", 838.5, 115.6], ["M9", 838.5, 121.6], ["M9", 838.5, 127.6], ["M9", 826.5, 70.6], ["M9", 826.5, 76.6], ["M9", 826.5, 82.6], ["M9", 830.5, 70.6], ["M9", 830.5, 76.6], ["M9", 830.5, 82.6], ["M9", 834.5, 70.6], ["M9", 834.5, 76.6], ["M9", 834.5, 82.6], ["M9", 838.5, 70.6], ["M9", 838.5, 76.6], ["M9", 838.5, 82.6], ["M9", 826.5, 25.6], ["M9", 826.5, 31.6], ["M9", 826.5, 37.6], ["M9", 830.5, 25.6], ["M9", 830.5, 31.6], ["M9", 830.5, 37.6], ["M9", 834.5, 25.6], ["M9", 834.5, 31.6], ["M9", 834.5, 37.6], ["M9", 838.5, 25.6], ["M9", 838.5, 31.6], ["M9", 838.5, 37.6], ["M9", 916.5, 205.6], ["M9", 916.5, 211.6], ["M9", 916.5, 217.6], ["M9", 920.5, 205.6], ["M9", 920.5, 211.6], ["M9", 920.5, 217.6], ["M9", 924.5, 205.6], ["M9", 924.5, 211.6], ["M9", 924.5, 217.6], ["M9", 928.5, 205.6], ["M9", 928.5, 211.6], ["M9", 928.5, 217.6], ["M9", 916.5, 160.6], ["M9", 916.5, 166.6], ["M9", 916.5, 172.6], ["M9", 920.5, 160.6], ["M9", 920.5, 166.6], ["M9", 920.5, 172.6], ["M9", 924.5, 160.6], ["M9", 924.5, 166.6], ["M9", 924.5, 172.6], ["M9", 928.5, 160.6], ["M9", 928.5, 166.6], ["M9", 928.5, 172.6], ["M9", 916.5, 115.6], ["M9", 916.5, 121.6], ["M9", 916.5, 127.6], ["M9", 920.5, 115.6], ["M9", 920.5, 121.6], ["M9", 920.5, 127.6], ["M9", 924.5, 115.6], ["M9", 924.5, 121.6], ["M9", 924.5, 127.6], ["M9", 928.5, 115.6], ["M9", 928.5, 121.6], ["M9", 928.5, 127.6], ["M9", 916.5, 70.6], ["M9", 916.5, 76.6], ["M9", 916.5, 82.6], ["M9", 920.5, 70.6], ["M9", 920.5, 76.6], ["M9", 920.5, 82.6], ["M9", 924.5, 70.6], ["M9", 924.5, 76.6], ["M9", 924.5, 82.6], ["M9", 928.5, 70.6], ["M9", 928.5, 76.6], ["M9", 928.5, 82.6], ["M9", 916.5, 25.6], ["M9", 916.5, 31.6], ["M9", 916.5, 37.6], ["M9", 920.5, 25.6], ["M9", 920.5, 31.6], ["M9", 920.5, 37.6], ["M9", 924.5, 25.6], ["M9", 924.5, 31.6], ["M9", 924.5, 37.6], ["M9", 928.5, 25.6], ["M9", 928.5, 31.6], ["M9", 928.5, 37.6], ["M9", 1006.5, 205.6], ["M9", 1006.5, 211.6], ["M9", 1006.5, 217.6], ["M9", 1010.5, 205.6], ["M9", 1010.5, 211.6], ["M9", 1010.5, 217.6], ["M9", 1014.5, 205.6], ["M9", 1014.5, 211.6], ["M9", 1014.5, 217.6], ["M9", 1018.5, 205.6], ["M9", 1018.5, 211.6], ["M9", 1018.5, 217.6], ["M9", 1006.5, 160.6], ["M9", 1006.5, 166.6], ["M9", 1006.5, 172.6], ["M9", 1010.5, 160.6], ["M9", 1010.5, 166.6], ["M9", 1010.5, 172.6], ["M9", 1014.5, 160.6], ["M9", 1014.5, 166.6], ["M9", 1014.5, 172.6], ["M9", 1018.5, 160.6], ["M9", 1018.5, 166.6], ["M9", 1018.5, 172.6], ["M9", 1006.5, 115.6], ["M9", 1006.5, 121.6], ["M9", 1006.5, 127.6], ["M9", 1010.5, 115.6], ["M9", 1010.5, 121.6], ["M9", 1010.5, 127.6], ["M9", 1014.5, 115.6], ["M9", 1014.5, 121.6], ["M9", 1014.5, 127.6], ["M9", 1018.5, 115.6], ["M9", 1018.5, 121.6], ["M9", 1018.5, 127.6], ["M9", 1006.5, 70.6], ["M9", 1006.5, 76.6], ["M9", 1006.5, 82.6], ["M9", 1010.5, 70.6], ["M9", 1010.5, 76.6], ["M9", 1010.5, 82.6], ["M9", 1014.5, 70.6], ["M9", 1014.5, 76.6], ["M9", 1014.5, 82.6], ["M9", 1018.5, 70.6], ["M9", 1018.5, 76.6], ["M9", 1018.5, 82.6], ["M9", 1006.5, 25.6], ["M9", 1006.5, 31.6], ["M9", 1006.5, 37.6], ["M9", 1010.5, 25.6], ["M9", 1010.5, 31.6], ["M9", 1010.5, 37.6], ["M9", 1014.5, 25.6], ["M9", 1014.5, 31.6], ["M9", 1014.5, 37.6], ["M9", 1018.5, 25.6], ["M9", 1018.5, 31.6], ["M9", 1018.5, 37.6]]
sources.VSS = [["M9", 61.5, 205.6], ["M9", 61.5, 211.6], ["M9", 61.5, 217.6], ["M9", 65.5, 205.6], ["M9", 65.5, 211.6], ["M9", 65.5, 217.6], ["M9", 69.5, 205.6], ["M9", 69.5, 211.6], ["M9", 69.5, 217.6], ["M9", 73.5, 205.6], ["M9", 73.5, 211.6], ["M9", 73.5, 217.6], ["M9", 61.5, 160.6], ["M9", 61.5, 166.6], ["M9", 61.5, 172.6], ["M9", 65.5, 160.6], ["M9", 65.5, 166.6], ["M9", 65.5, 172.6], ["M9", 69.5, 160.6], ["M9", 69.5, 166.6], ["M9", 69.5, 172.6], ["M9", 73.5, 160.6], ["M9", 73.5, 166.6], ["M9", 73.5, 172.6], ["M9", 61.5, 115.6], ["M9", 61.5, 121.6], ["M9", 61.5, 127.6], ["M9", 65.5, 115.6], ["M9", 65.5, 121.6], ["M9", 65.5, 127.6], ["M9", 69.5, 115.6], ["M9", 69.5, 121.6], ["M9", 69.5, 127.6], ["M9", 73.5, 115.6], ["M9", 73.5, 121.6], ["M9", 73.5, 127.6], ["M9", 61.5, 70.6], ["M9", 61.5, 76.6], ["M9", 61.5, 82.6], ["M9", 65.5, 70.6], ["M9", 65.5, 76.6], ["M9", 65.5, 82.6], ["M9", 69.5, 70.6], ["M9", 69.5, 76.6], ["M9", 69.5, 82.6], ["M9", 73.5, 70.6], ["M9", 73.5, 76.6], ["M9", 73.5, 82.6], ["M9", 61.5, 25.6], ["M9", 61.5, 31.6], ["M9", 61.5, 37.6], ["M9", 65.5, 25.6], ["M9", 65.5, 31.6], ["M9", 65.5, 37.6], ["M9", 69.5, 25.6], ["M9", 69.5, 31.6], ["M9", 69.5, 37.6], ["M9", 73.5, 25.6], ["M9", 73.5, 31.6], ["M9", 73.5, 37.6], ["M9", 151.5, 205.6], ["M9", 151.5, 211.6], ["M9", 151.5, 217.6], ["M9", 155.5, 205.6], ["M9", 155.5, 211.6], ["M9", 155.5, 217.6], ["M9", 159.5, 205.6], ["M9", 159.5, 211.6], ["M9", 159.5, 217.6], ["M9", 163.5, 205.6], ["M9", 163.5, 211.6], ["M9", 163.5, 217.6], ["M9", 151.5, 160.6], ["M9", 151.5, 166.6], ["M9", 151.5, 172.6], ["M9", 155.5, 160.6], ["M9", 155.5, 166.6], ["M9", 155.5, 172.6], ["M9", 159.5, 160.6], ["M9", 159.5, 166.6], ["M9", 159.5, 172.6], ["M9", 163.5, 160.6], ["M9", 163.5, 166.6], ["M9", 163.5, 172.6], ["M9", 151.5, 115.6], ["M9", 151.5, 121.6], ["M9", 151.5, 127.6], ["M9", 155.5, 115.6], ["M9", 155.5, 121.6], ["M9", 155.5, 127.6], ["M9", 159.5, 115.6], ["M9", 159.5, 121.6], ["M9", 159.5, 127.6], ["M9", 163.5, 115.6], ["M9", 163.5, 121.6], ["M9", 163.5, 127.6], ["M9", 151.5, 70.6], ["M9", 151.5, 76.6], ["M9", 151.5, 82.6], ["M9", 155.5, 70.6], ["M9", 155.5, 76.6], ["M9", 155.5, 82.6], ["M9", 159.5, 70.6], ["M9", 159.5, 76.6], ["M9", 159.5, 82.6], ["M9", 163.5, 70.6], ["M9", 163.5, 76.6], ["M9", 163.5, 82.6], ["M9", 151.5, 25.6], ["M9", 151.5, 31.6], ["M9", 151.5, 37.6], ["M9", 155.5, 25.6], ["M9", 155.5, 31.6], ["M9", 155.5, 37.6], ["M9", 159.5, 25.6], ["M9", 159.5, 31.6], ["M9", 159.5, 37.6], ["M9", 163.5, 25.6], ["M9", 163.5, 31.6], ["M9", 163.5, 37.6], ["M9", 241.5, 205.6], ["M9", 241.5, 211.6], ["M9", 241.5, 217.6], ["M9", 245.5, 205.6], ["M9", 245.5, 211.6], ["M9", 245.5, 217.6], ["M9", 249.5, 205.6], ["M9", 249.5, 211.6], ["M9", 249.5, 217.6], ["M9", 253.5, 205.6], ["M9", 253.5, 211.6], ["M9", 253.5, 217.6], ["M9", 241.5, 160.6], ["M9", 241.5, 166.6], ["M9", 241.5, 172.6], ["M9", 245.5, 160.6], ["M9", 245.5, 166.6], ["M9", 245.5, 172.6], ["M9", 249.5, 160.6], ["M9", 249.5, 166.6], ["M9", 249.5, 172.6], ["M9", 253.5, 160.6], ["M9", 253.5, 166.6], ["M9", 253.5, 172.6], ["M9", 241.5, 115.6], ["M9", 241.5, 121.6], ["M9", 241.5, 127.6], ["M9", 245.5, 115.6], ["M9", 245.5, 121.6], ["M9", 245.5, 127.6], ["M9", 249.5, 115.6], ["M9", 249.5, 121.6], ["M9", 249.5, 127.6], ["M9", 253.5, 115.6], ["M9", 253.5, 121.6], ["M9", 253.5, 127.6], ["M9", 241.5, 70.6], ["M9", 241.5, 76.6], ["M9", 241.5, 82.6], ["M9", 245.5, 70.6], ["M9", 245.5, 76.6], ["M9", 245.5, 82.6], ["M9", 249.5, 70.6], ["M9", 249.5, 76.6], ["M9", 249.5, 82.6], ["M9", 253.5, 70.6], ["M9", 253.5, 76.6], ["M9", 253.5, 82.6], ["M9", 241.5, 25.6], ["M9", 241.5, 31.6], ["M9", 241.5, 37.6], ["M9", 245.5, 25.6], ["M9", 245.5, 31.6], ["M9", 245.5, 37.6], ["M9", 249.5, 25.6], ["M9", 249.5, 31.6], ["M9", 249.5, 37.6], ["M9", 253.5, 25.6], ["M9", 253.5, 31.6], ["M9", 253.5, 37.6], ["M9", 331.5, 205.6], ["M9", 331.5, 211.6], ["M9", 331.5, 217.6], ["M9", 335.5, 205.6], ["M9", 335.5, 211.6], ["M9", 335.5, 217.6], ["M9", 339.5, 205.6], ["M9", 339.5, 211.6], ["M9", 339.5, 217.6], ["M9", 343.5, 205.6], ["M9", 343.5, 211.6], ["M9", 343.5, 217.6], ["M9", 331.5, 160.6], ["M9", 331.5, 166.6], ["M9", 331.5, 172.6], ["M9", 335.5, 160.6], ["M9", 335.5, 166.6], ["M9", 335.5, 172.6], ["M9", 339.5, 160.6], ["M9", 339.5, 166.6], ["M9", 339.5, 172.6], ["M9", 343.5, 160.6], ["M9", 343.5, 166.6], ["M9", 343.5, 172.6], ["M9", 331.5, 115.6], ["M9", 331.5, 121.6], ["M9", 331.5, 127.6], ["M9", 335.5, 115.6], ["M9", 335.5, 121.6], ["M9", 335.5, 127.6], ["M9", 339.5, 115.6], ["M9", 339.5, 121.6], ["M9", 339.5, 127.6], ["M9", 343.5, 115.6], ["M9", 343.5, 121.6], ["M9", 343.5, 127.6], ["M9", 331.5, 70.6], ["M9", 331.5, 76.6], ["M9", 331.5, 82.6], ["M9", 335.5, 70.6], ["M9", 335.5, 76.6], ["M9", 335.5, 82.6], ["M9", 339.5, 70.6], ["M9", 339.5, 76.6], ["M9", 339.5, 82.6], ["M9", 343.5, 70.6], ["M9", 343.5, 76.6], ["M9", 343.5, 82.6], ["M9", 331.5, 25.6], ["M9", 331.5, 31.6], ["M9", 331.5, 37.6], ["M9", 335.5, 25.6], ["M9", 335.5, 31.6], ["M9", 335.5, 37.6], ["M9", 339.5, 25.6], ["M9", 339.5, 31.6], ["M9", 339.5, 37.6], ["M9", 343.5, 25.6], ["M9", 343.5, 31.6], ["M9", 343.5, 37.6], ["M9", 421.5, 205.6], ["M9", 421.5, 211.6], ["M9", 421.5, 217.6], ["M9", 425.5, 205.6], ["M9", 425.5, 211.6], ["M9", 425.5, 217.6], ["M9", 429.5, 205.6], ["M9", 429.5, 211.6], ["M9", 429.5, 217.6], ["M9", 433.5, 205.6], ["M9", 433.5, 211.6], ["M9", 433.5, 217.6], ["M9", 421.5, 160.6], ["M9", 421.5, 166.6], ["M9", 421.5, 172.6], ["M9", 425.5, 160.6], ["M9", 425.5, 166.6], ["M9", 425.5, 172.6], ["M9", 429.5, 160.6], ["M9", 429.5, 166.6], ["M9", 429.5, 172.6], ["M9", 433.5, 160.6], ["M9", 433.5, 166.6], ["M9", 433.5, 172.6], ["M9", 421.5, 115.6], ["M9", 421.5, 121.6], ["M9", 421.5, 127.6], ["M9", 425.5, 115.6], ["M9", 425.5, 121.6], ["M9", 425.5, 127.6], ["M9", 429.5, 115.6], ["M9", 429.5, 121.6], ["M9", 429.5, 127.6], ["M9", 433.5, 115.6], ["M9", 433.5, 121.6], ["M9", 433.5, 127.6], ["M9", 421.5, 70.6], ["M9", 421.5, 76.6], ["M9", 421.5, 82.6], ["M9", 425.5, 70.6], ["M9", 425.5, 76.6], ["M9", 425.5, 82.6], ["M9", 429.5, 70.6], ["M9", 429.5, 76.6], ["M9", 429.5, 82.6], ["M9", 433.5, 70.6], ["M9", 433.5, 76.6], ["M9", 433.5, 82.6], ["M9", 421.5, 25.6], ["M9", 421.5, 31.6], ["M9", 421.5, 37.6], ["M9", 425.5, 25.6], ["M9", 425.5, 31.6], ["M9", 425.5, 37.6], ["M9", 429.5, 25.6], ["M9", 429.5, 31.6], ["M9", 429.5, 37.6], ["M9", 433.5, 25.6], ["M9", 433.5, 31.6], ["M9", 433.5, 37.6], ["M9", 511.5, 205.6], ["M9", 511.5, 211.6], ["M9", 511.5, 217.6], ["M9", 515.5, 205.6], ["M9", 515.5, 211.6], ["M9", 515.5, 217.6], ["M9", 519.5, 205.6], ["M9", 519.5, 211.6], ["M9", 519.5, 217.6], ["M9", 523.5, 205.6], ["M9", 523.5, 211.6], ["M9", 523.5, 217.6], ["M9", 511.5, 160.6], ["M9", 511.5, 166.6], ["M9", 511.5, 172.6], ["M9", 515.5, 160.6], ["M9", 515.5, 166.6], ["M9", 515.5, 172.6], ["M9", 519.5, 160.6], ["M9", 519.5, 166.6], ["M9", 519.5, 172.6], ["M9", 523.5, 160.6], ["M9", 523.5, 166.6], ["M9", 523.5, 172.6], ["M9", 511.5, 115.6], ["M9", 511.5, 121.6], ["M9", 511.5, 127.6], ["M9", 515.5, 115.6], ["M9", 515.5, 121.6], ["M9", 515.5, 127.6], ["M9", 519.5, 115.6], ["M9", 519.5, 121.6], ["M9", 519.5, 127.6], ["M9", 523.5, 115.6], ["M9", 523.5, 121.6], ["M9", 523.5, 127.6], ["M9", 511.5, 70.6], ["M9", 511.5, 76.6], ["M9", 511.5, 82.6], ["M9", 515.5, 70.6], ["M9", 515.5, 76.6], ["M9", 515.5, 82.6], ["M9", 519.5, 70.6], ["M9", 519.5, 76.6], ["M9", 519.5, 82.6], ["M9", 523.5, 70.6], ["M9", 523.5, 76.6], ["M9", 523.5, 82.6], ["M9", 511.5, 25.6], ["M9", 511.5, 31.6], ["M9", 511.5, 37.6], ["M9", 515.5, 25.6], ["M9", 515.5, 31.6], ["M9", 515.5, 37.6], ["M9", 519.5, 25.6], ["M9", 519.5, 31.6], ["M9", 519.5, 37.6], ["M9", 523.5, 25.6], ["M9", 523.5, 31.6], ["M9", 523.5, 37.6], ["M9", 601.5, 205.6], ["M9", 601.5, 211.6], ["M9", 601.5, 217.6], ["M9", 605.5, 205.6], ["M9", 605.5, 211.6], ["M9", 605.5, 217.6], ["M9", 609.5, 205.6], ["M9", 609.5, 211.6], ["M9", 609.5, 217.6], ["M9", 613.5, 205.6], ["M9", 613.5, 211.6], ["M9", 613.5, 217.6], ["M9", 601.5, 160.6], ["M9", 601.5, 166.6], ["M9", 601.5, 172.6], ["M9", 605.5, 160.6], ["M9", 605.5, 166.6], ["M9", 605.5, 172.6], ["M9", 609.5, 160.6], ["M9", 609.5, 166.6], ["M9", 609.5, 172.6], ["M9", 613.5, 160.6], ["M9", 613.5, 166.6], ["M9", 613.5, 172.6], ["M9", 601.5, 115.6], ["M9", 601.5, 121.6], ["M9", 601.5, 127.6], ["M9", 605.5, 115.6], ["M9", 605.5, 121.6], ["M9", 605.5, 127.6], ["M9", 609.5, 115.6], ["M9", 609.5, 121.6], ["M9", 609.5, 127.6], ["M9", 613.5, 115.6], ["M9", 613.5, 121.6], ["M9", 613.5, 127.6], ["M9", 601.5, 70.6], ["M9", 601.5, 76.6], ["M9", 601.5, 82.6], ["M9", 605.5, 70.6], ["M9", 605.5, 76.6], ["M9", 605.5, 82.6], ["M9", 609.5, 70.6], ["M9", 609.5, 76.6], ["M9", 609.5, 82.6], ["M9", 613.5, 70.6], ["M9", 613.5, 76.6], ["M9", 613.5, 82.6], ["M9", 601.5, 25.6], ["M9", 601.5, 31.6], ["M9", 601.5, 37.6], ["M9", 605.5, 25.6], ["M9", 605.5, 31.6], ["M9", 605.5, 37.6], ["M9", 609.5, 25.6], ["M9", 609.5, 31.6], ["M9", 609.5, 37.6], ["M9", 613.5, 25.6], ["M9", 613.5, 31.6], ["M9", 613.5, 37.6], ["M9", 691.5, 205.6], ["M9", 691.5, 211.6], ["M9", 691.5, 217.6], ["M9", 695.5, 205.6], ["M9", 695.5, 211.6], ["M9", 695.5, 217.6], ["M9", 699.5, 205.6], ["M9", 699.5, 211.6], ["M9", 699.5, 217.6], ["M9", 703.5, 205.6], ["M9", 703.5, 211.6], ["M9", 703.5, 217.6], ["M9", 691.5, 160.6], ["M9", 691.5, 166.6], ["M9", 691.5, 172.6], ["M9", 695.5, 160.6], ["M9", 695.5, 166.6], ["M9", 695.5, 172.6], ["M9", 699.5, 160.6], ["M9", 699.5, 166.6], ["M9", 699.5, 172.6], ["M9", 703.5, 160.6], ["M9", 703.5, 166.6], ["M9", 703.5, 172.6], ["M9", 691.5, 115.6], ["M9", 691.5, 121.6], ["M9", 691.5, 127.6], ["M9", 695.5, 115.6], ["M9", 695.5, 121.6], ["M9", 695.5, 127.6], ["M9", 699.5, 115.6], ["M9", 699.5, 121.6], ["M9", 699.5, 127.6], ["M9", 703.5, 115.6], ["M9", 703.5, 121.6], ["M9", 703.5, 127.6], ["M9", 691.5, 70.6], ["M9", 691.5, 76.6], ["M9", 691.5, 82.6], ["M9", 695.5, 70.6], ["M9", 695.5, 76.6], ["M9", 695.5, 82.6], ["M9", 699.5, 70.6], ["M9", 699.5, 76.6], ["M9", 699.5, 82.6], ["M9", 703.5, 70.6], ["M9", 703.5, 76.6], ["M9", 703.5, 82.6], ["M9", 691.5, 25.6], ["M9", 691.5, 31.6], ["M9", 691.5, 37.6], ["M9", 695.5, 25.6], ["M9", 695.5, 31.6], ["M9", 695.5, 37.6], ["M9", 699.5, 25.6], ["M9", 699.5, 31.6], ["M9", 699.5, 37.6], ["M9", 703.5, 25.6], ["M9", 703.5, 31.6], ["M9", 703.5, 37.6], ["M9", 781.5, 205.6], ["M9", 781.5, 211.6], ["M9", 781.5, 217.6], ["M9", 785.5, 205.6], ["M9", 785.5, 211.6], ["M9", 785.5, 217.6], ["M9", 789.5, 205.6], ["M9", 789.5, 211.6], ["M9", 789.5, 217.6], ["M9", 793.5, 205.6], ["M9", 793.5, 211.6], ["M9", 793.5, 217.6], ["M9", 781.5, 160.6], ["M9", 781.5, 166.6], ["M9", 781.5, 172.6], ["M9", 785.5, 160.6], ["M9", 785.5, 166.6], ["M9", 785.5, 172.6], ["M9", 789.5, 160.6], ["M9", 789.5, 166.6], ["M9", 789.5, 172.6], ["M9", 793.5, 160.6], ["M9", 793.5, 166.6], ["M9", 793.5, 172.6], ["M9", 781.5, 115.6], ["M9", 781.5, 121.6], ["M9", 781.5, 127.6], ["M9", 785.5, 115.6], ["M9", 785.5, 121.6], ["M9", 785.5, 127.6], ["M9", 789.5, 115.6], ["M9", 789.5, 121.6], ["M9", 789.5, 127.6], ["M9", 793.5, 115.6], ["M9", 793.5, 121.6], ["M9", 793.5, 127.6], ["M9", 781.5, 70.6], ["M9", 781.5, 76.6], ["M9", 781.5, 82.6], ["M9", 785.5, 70.6], ["M9", 785.5, 76.6], ["M9", 785.5, 82.6], ["M9", 789.5, 70.6], ["M9", 789.5, 76.6], ["M9", 789.5, 82.6], ["M9", 793.5, 70.6], ["M9", 793.5, 76.6], ["M9", 793.5, 82.6], ["M9", 781.5, 25.6], ["M9", 781.5, 31.6], ["M9", 781.5, 37.6], ["M9", 785.5, 25.6], ["M9", 785.5, 31.6], ["M9", 785.5, 37.6], ["M9", 789.5, 25.6], ["M9", 789.5, 31.6], ["M9", 789.5, 37.6], ["M9", 793.5, 25.6], ["M9", 793.5, 31.6], ["M9", 793.5, 37.6], ["M9", 871.5, 205.6], ["M9", 871.5, 211.6], ["M9", 871.5, 217.6], ["M9", 875.5, 205.6], ["M9", 875.5, 211.6], ["M9", 875.5, 217.6], ["M9", 879.5, 205.6], ["M9", 879.5, 211.6], ["M9", 879.5, 217.6], ["M9", 883.5, 205.6], ["M9", 883.5, 211.6], ["M9", 883.5, 217.6], ["M9", 871.5, 160.6], ["M9", 871.5, 166.6], ["M9", 871.5, 172.6], ["M9", 875.5, 160.6], ["M9", 875.5, 166.6], ["M9", 875.5, 172.6], ["M9", 879.5, 160.6], ["M9", 879.5, 166.6], ["M9", 879.5, 172.6], ["M9", 883.5, 160.6], ["M9", 883.5, 166.6], ["M9", 883.5, 172.6], ["M9", 871.5, 115.6], ["M9", 871.5, 121.6], ["M9", 871.5, 127.6], ["M9", 875.5, 115.6], ["M9", 875.5, 121.6], ["M9", 875.5, 127.6], ["M9", 879.5, 115.6], ["M9", 879.5, 121.6], ["M9", 879.5, 127.6], ["M9", 883.5, 115.6], ["M9", 883.5, 121.6], ["M9", 883.5, 127.6], ["M9", 871.5, 70.6], ["M9", 871.5, 76.6], ["M9", 871.5, 82.6], ["M9", 875.5, 70.6], ["M9", 875.5, 76.6], ["M9", 875.5, 82.6], ["M9", 879.5, 70.6], ["M9", 879.5, 76.6], ["M9", 879.5, 82.6], ["M9", 883.5, 70.6], ["M9", 883.5, 76.6], ["M9", 883.5, 82.6], ["M9", 871.5, 25.6], ["M9", 871.5, 31.6], ["M9", 871.5, 37.6], ["M9", 875.5, 25.6], ["M9", 875.5, 31.6], ["M9", 875.5, 37.6], ["M9", 879.5, 25.6], ["M9", 879.5, 31.6], ["M9", 879.5, 37.6], ["M9", 883.5, 25.6], ["M9", 883.5, 31.6], ["M9", 883.5, 37.6], ["M9", 961.5, 205.6], ["M9", 961.5, 211.6], ["M9", 961.5, 217.6], ["M9", 965.5, 205.6], ["M9", 965.5, 211.6], ["M9", 965.5, 217.6], ["M9", 969.5, 205.6], ["M9", 969.5, 211.6], ["M9", 969.5, 217.6], ["M9", 973.5, 205.6], ["M9", 973.5, 211.6], ["M9", 973.5, 217.6], ["M9", 961.5, 160.6], ["M9", 961.5, 166.6], ["M9", 961.5, 172.6], ["M9", 965.5, 160.6], ["M9", 965.5, 166.6], ["M9", 965.5, 172.6], ["M9", 969.5, 160.6], ["M9", 969.5, 166.6], ["M9", 969.5, 172.6], ["M9", 973.5, 160.6], ["M9", 973.5, 166.6], ["M9", 973.5, 172.6], ["M9", 961.5, 115.6], ["M9", 961.5, 121.6], ["M9", 961.5, 127.6], ["M9", 965.5, 115.6], ["M9", 965.5, 121.6], ["M9", 965.5, 127.6], ["M9", 969.5, 115.6], ["M9", 969.5, 121.6], ["M9", 969.5, 127.6], ["M9", 973.5, 115.6], ["M9", 973.5, 121.6], ["M9", 973.5, 127.6], ["M9", 961.5, 70.6], ["M9", 961.5, 76.6], ["M9", 961.5, 82.6], ["M9", 965.5, 70.6], ["M9", 965.5, 76.6], ["M9", 965.5, 82.6], ["M9", 969.5, 70.6], ["M9", 969.5, 76.6], ["M9", 969.5, 82.6], ["M9", 973.5, 70.6], ["M9", 973.5, 76.6], ["M9", 973.5, 82.6], ["M9", 961.5, 25.6], ["M9", 961.5, 31.6], ["M9", 961.5, 37.6], ["M9", 965.5, 25.6], ["M9", 965.5, 31.6], ["M9", 965.5, 37.6], ["M9", 969.5, 25.6], ["M9", 969.5, 31.6], ["M9", 969.5, 37.6], ["M9", 973.5, 25.6], ["M9", 973.5, 31.6], ["M9", 973.5, 37.6]]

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
reason = "each reset pin reaches only reset_sync chains, in both clock domains; the copy in the other domain resets nothing there and is read only as data through that domain's sync_2ff, so the core reset reaches the fabric only through u_ahb's sync_2ff_noreset (u_core_state_sync), which has no reset, and the fabric reset reaches the core only through u_config's, which the core's own synchronised reset clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync, so the tester drives both resets as plain inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "the register request enters the core through u_config's sync_2ff (u_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_mbist.busy", "u_config.idle"]
reason = "the acknowledge and the status bits enter the fabric through u_ahb's sync_2ff_noreset (u_core_state_sync), beside the core reset state; it has no reset, so it follows the core through a fabric reset, and the slave reads the core reset state only from its output"

[[crossing]]
scheme = "other"
from = ["u_ahb.request_address"]
to = ["u_config.bus_trim_write"]
reason = "bus_trim_write samples the address decode every cycle without an enable, and the strip reads it only together with bus_trim_valid, which is set from the synchronised request, so a value caught while the address changes is never used"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "held by the fabric while its request is high, and read in the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_data", "u_config.answer_error", "answer_data"]
reason = "set before the acknowledge rises and held until the core starts the next request, over a core reset too, and read in the fabric only after the synchronised acknowledge; synthesis leaves bits 26 to 31 of u_config's answer register unnamed, so they go by the top-level net answer_data"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "AHB-Lite slave of a 4 KB window (Interface, section Registers): the interconnect decodes the window into hsel, so haddr[31:12] are not read; bursts are taken as single transfers and no protection is checked, so hburst and hprot are not read; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"
