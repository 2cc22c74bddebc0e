# the srams have a typical view only, which stands in at every corner
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $::env(TOP_TILE_VIEWS)/manor_tile_$corner.lib
}
