# Deliberate test bug: every RVT cell of the final netlist is put on its SLVT
# twin, far over the SLVT share that the specification allows
set -euo pipefail

netlist=build/westport_clc/pnr/westport_clc.v

# Swap the threshold flavour of every RVT cell
echo "fault: every RVT cell of $netlist on its SLVT twin"
sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$netlist" > "$netlist.new"
if cmp -s "$netlist" "$netlist.new"; then
  echo "fault: no RVT cell in $netlist"
  exit 1
fi
mv "$netlist.new" "$netlist"
