# Setup shared by the gate-level checks, sourced with the check's arguments
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1
netlist=build/flow/final.v
[ -z "${1:-}" ] || netlist=$(realpath -m -- "$1")
cd "$(dirname "${BASH_SOURCE[0]}")/../.."

cells=build/checks/cells/asap7_cells.v

fail() {
  echo "$check FAIL: $*"
  exit 1
}

for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${netlist_unused:-}" ] || [ -s "$netlist" ] || fail "netlist $netlist missing"

# Cell models are rebuilt on every run, which takes a second
python3 checks/gatelevel/cell_models.py "$cells" > /dev/null || fail "cell models not generated"
