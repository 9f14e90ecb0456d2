# ============================================================================
# read.ys  Elaborate one core for the bit-exactness proof
# ============================================================================

read_slang --no-implicit-memories --top leyburn_core -f files.f
hierarchy -top leyburn_core
proc
flatten
chformal -remove
memory
opt_clean
stat
write_json elaborated.json
