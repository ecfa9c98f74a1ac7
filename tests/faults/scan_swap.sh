# Deliberate test bug: positions 100 and 101 of chain 3 are swapped in the
# chain list. Lengths and polarities stay, so the shift test still passes.
set -euo pipefail

chains=build/westport_clc/pnr/scan_chains.txt

# Swap two neighbouring flops of chain 3
echo "fault: positions 100 and 101 of chain 3 swapped in $chains"
awk '
  $1 == "chain" { chain = $2; position = -1; print; next }
  chain == "3" && /^  / {
    position++
    if (position == 100) { held = $0; next }
    print
    if (position == 101) { print held; changed = 1 }
    next
  }
  { print }
  END { exit !changed }
' "$chains" > "$chains.new"
mv "$chains.new" "$chains"
