# Deliberate test bug: grant0_valid is moved from the north edge to the south
# edge in the abstract
set -euo pipefail

lef=build/westport_clc/views/westport_clc.lef

# Move each shape of the pin down to y = 0, keeping its height
echo "fault: grant0_valid moved to the south edge in $lef"
awk '
  $1 == "PIN" && $2 == "grant0_valid" { inside = 1 }
  inside && $1 == "RECT" { height = $5 - $3; $3 = 0; $5 = height; changed = 1 }
  $1 == "END" && $2 == "grant0_valid" { inside = 0 }
  { print }
  END { exit !changed }
' "$lef" > "$lef.new"
mv "$lef.new" "$lef"
