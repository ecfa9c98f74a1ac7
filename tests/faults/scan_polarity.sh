# Deliberate test bug: the chain list gives chain 7 the wrong polarity, so the
# shift test expects the pattern at scan_out[7] the wrong way round
set -euo pipefail

chains=build/westport_clc/pnr/scan_chains.txt

# Flip the polarity word of chain 7
echo "fault: chain 7 listed with the wrong polarity in $chains"
awk '$1 == "chain" && $2 == "7" { $5 = ($5 == "inverting") ? "non-inverting" : "inverting"; changed = 1 } { print } END { exit !changed }' \
  "$chains" > "$chains.new"
mv "$chains.new" "$chains"
