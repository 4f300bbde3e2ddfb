# mtu_top before the clock tree

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. With M5's resistance the tree builder balances on the delays
# that routing will give.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder puts macros on a tree of their own and then pads every
# other branch with chains of delay buffers until the registers meet the
# tiles' insertion. In a trial with the tiles' clock tree views that took
# the registers to 905 ps at the slow corner, with chains of up to 20
# BUFx24. The tree is therefore built with -no_insertion_delay for the
# registers and clock gates alone. The tiles' and page buffers' clock pins
# come off the group nets here, and the hook after the tree hangs them on
# early taps of their group's tree: the tiles by their own insertion ahead
# of the registers, the SRAMs at a planned early offset.
set ::mtu_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set pins {rclk wclk}
    }
    mtu_tile {
      set pins {clk}
    }
    default {
      continue
    }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend ::mtu_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $::mtu_macro_clock_pins]"

# scan_clk0 port buffer
# The flow's port buffering skips clock inputs, and scan_clk0 reaches two
# clock muxes straight from its pin. It goes in ahead of the tree, because
# insert_buffer stops with EST-0104 once the hook after the tree has
# estimated parasitics (run R4's first try). No functional clock takes it.
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets scan_clk0] \
  -buffer_name scan_clk0_port_buffer -net_name scan_clk0_buffered
