# Deliberate test bug: one register of the layout synthesis's record is
# marked as removed for holding a constant, as the free synthesis would mark it
set -euo pipefail

record=build/westport_clc/synth/registers.tsv
register='u_dispatch/lane_grant[0]'

# Change the fate of one kept register bit
echo "fault: $register marked as a removed constant in $record"
awk -F '\t' -v OFS='\t' -v register="$register" \
  '$1 == register && $2 == "kept" { $2 = "removed"; $6 = "constant 0"; changed = 1 } { print } END { exit !changed }' \
  "$record" > "$record.new"
mv "$record.new" "$record"
