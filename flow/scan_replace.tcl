# Scan replacement

# Swap every flop for its scan twin before the power grid exists, because
# scan_replace fails on IHP once the grid is built. The scan pins stay open
# until the chains are stitched after global placement.
scan_replace
