# ============================================================================
# prove.ys  Equivalence of the current core with release 1.0.1
# ============================================================================

read_json gold.json
read_json gate.json

# Reset nets are plain logic after async2sync
async2sync
dffunmap

equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status
equiv_status -assert
