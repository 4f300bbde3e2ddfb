# ECO rounds of run E7

These are the top's ECO scripts and make rules from which run E7's routed
top was made, copied unchanged from commit 2032668, where they are
`flow/mtu_top/*.tcl` and `flow/mtu_top/flow.mk`. Rounds `eco` to `eco5`
repaired the routed database of run R2 in turn (runs E1 to E5), and
`eco6` swapped threshold voltages on E5's result; E7 is `eco6` rebuilt
with this flow (runs/top_route.rst, runs E1 to E7).

The current top is laid out by one flow, `flow/mtu_top`, with its own ECO
stage (`eco_extract.tcl`, `eco.tcl`, `eco_route.tcl`), so the layout no
longer needs these files. Nothing builds, runs or checks them here: no
make target includes this folder, and CI does not read it.

They run only from a checkout of commit 2032668:

    git checkout 2032668
    make top-eco6 MTU_TILE_VIEWS=build/mtu_tile/views

There `top-eco6` depends on `top-eco5` and so on down to `top-final`, the
routed top of that commit's flow, from which the first round starts.
