# Deliberate test bug: every INVx1 of the tap stage's placement is put on
# INVx2, about 1% more cell area than the floorplan was sized for
set -euo pipefail

placement=build/westport_clc/pnr/5_taps.def

# Upsize the inverters in the components
echo "fault: every INVx1 in $placement on INVx2"
sed -E 's/ INVx1_ASAP7_75t_(R|L|SL) / INVx2_ASAP7_75t_\1 /' "$placement" > "$placement.new"
if cmp -s "$placement" "$placement.new"; then
  echo "fault: no INVx1 in $placement"
  exit 1
fi
mv "$placement.new" "$placement"
