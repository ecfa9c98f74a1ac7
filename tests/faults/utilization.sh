# Deliberate test bug: every INVx1 of the tap stage's placement is put on
# INVx4, about 1.5% of the core more cell area than the floorplan was
# sized for, past the 0.5% tolerance on either side of 52%
set -euo pipefail

placement=build/westport_clc/pnr/5_taps.def

# Upsize the inverters in the components
echo "fault: every INVx1 in $placement on INVx4"
sed -E 's/ INVx1_ASAP7_75t_(R|L|SL) / INVx4_ASAP7_75t_\1 /' "$placement" > "$placement.new"
if cmp -s "$placement" "$placement.new"; then
  echo "fault: no INVx1 in $placement"
  exit 1
fi
mv "$placement.new" "$placement"
