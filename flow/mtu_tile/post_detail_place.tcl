# mtu_tile after detailed placement: supplies of cells added by repair and scan

global_connect
