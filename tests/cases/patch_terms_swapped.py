# Deliberate fault in the netlist patch of the WINDOW_ERRORS change: the
# AND-OR terms of the first two status registers take each other's counter
# state. The patch generator's own check, which simulates the patched release
# 1.1 netlist against the new one, must then stop with
# "registers of the patched netlist differ".
#
# Run from the project's root after make window-errors-patch:
#   python3 tests/cases/patch_terms_swapped.py
import os
import sys

sys.dont_write_bytecode = True   # leave no byte-code folder in the checkout
sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'flow', 'window_errors'))
import netlist_patch  # noqa: E402

build = os.environ.get('FAULT_BUILD', 'build')
liberty = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lib', 'NLDM')
original = netlist_patch.Rectifier.or_terms


def swapped(self, wrong):
    terms = original(self, wrong)
    if len(terms) < 2:
        raise SystemExit('fewer than two AND-OR terms to swap')
    (first, first_select, first_state), (second, second_select, second_state) = terms[:2]
    terms[0] = (first, first_select, second_state)
    terms[1] = (second, second_select, first_state)
    return terms


netlist_patch.Rectifier.or_terms = swapped
out = os.path.join(build, 'window_errors', 'fault_patch')
os.makedirs(out, exist_ok=True)
sys.argv = ['netlist_patch.py', '--old', f'{build}/layout/final.v', '--new', f'{build}/window_errors/synth/fpk_top.v',
            '--liberty-dir', liberty, '--out', f'{out}/netlist_patch.tcl', '--report', f'{out}/report.txt']
try:
    netlist_patch.main()
except netlist_patch.PatchError as error:
    print(f'error: {error}')
    sys.exit(1)
print('the swapped terms were not found')
