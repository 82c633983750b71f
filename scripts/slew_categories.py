# Eulytite-DPP: the pins of a max-slew report, sorted by the kind of net they lie on
# An analysis aid, not a check. Run with OpenROAD's Python:
#   SLEW_DB=final.odb SLEW_REPORT=max_slew.rpt openroad -python -no_splash -exit scripts/slew_categories.py
# The report is OpenSTA's 'report_check_types -max_slew -violators' (the sign-off command's
# timing/MODE/CORNER/max_slew.rpt has this form). Each violating pin is counted once, on its net, and
# the net is sorted by its driver: a clock net, an SRAM output, a buffer that repair inserted (by its
# name: place, wire, load_slew, max_cap, rebuffer, detour), or other logic. For each kind the script
# prints pins, nets, driver masters and the median half-perimeter and routed length of the nets.
import collections
import os
import re
import statistics
import sys

import odb

db = odb.dbDatabase.create()
db = odb.read_db(db, os.environ['SLEW_DB'])
if db is None or db.getChip() is None:
    sys.exit('slew_categories: no design in %s' % os.environ['SLEW_DB'])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Pins whose own limit lies below SLEW_LIMIT_FLOOR (ns, 0.1 when unset) are left out and counted: the
# SRAMs' address and mask inputs keep their view's 0.04 ns in OpenSTA's report, while the sign-off
# configuration ([[timing.macro_pin]]) holds them to the SDC's 0.5 ns.
floor = float(os.environ.get('SLEW_LIMIT_FLOOR', '0.1'))
left_out = set()
section = None
pins = {}
with open(os.environ['SLEW_REPORT']) as handle:
    for line in handle:
        if line.startswith('max slew'):
            section = 'slew'
        elif line.startswith('max capacitance') or line.startswith('max fanout'):
            section = 'other'
        match = re.match(r'^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)', line)
        if match and section == 'slew':
            if float(match.group(2)) < floor:
                left_out.add(match.group(1))
            else:
                pins[match.group(1)] = float(match.group(3))
if not pins:
    sys.exit('slew_categories: no violating slew pin read from %s' % os.environ['SLEW_REPORT'])


def find_iterm(name):
    inst_name, term = name.rsplit('/', 1)
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace('[', '\\[').replace(']', '\\]'))
    return inst.findITerm(term) if inst else None


kinds = collections.Counter()
diode_pins = 0
nets = {}
unread = []
for name in pins:
    if '/' not in name:
        bterm = block.findBTerm(name)
        net = bterm.getNet() if bterm else None
    else:
        iterm = find_iterm(name)
        net = iterm.getNet() if iterm else None
    if net is None:
        unread.append(name)
        continue
    if '/' in name and 'diode' in find_iterm(name).getInst().getMaster().getName():
        diode_pins += 1
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    driver = drivers[0].getInst() if drivers else None
    driver_name = driver.getName() if driver else 'port'
    if net.getSigType() == 'CLOCK':
        kind = 'clock'
    elif driver is None:
        kind = 'port'
    elif driver.getMaster().isBlock():
        kind = 'sram output'
    elif '_detour' in driver_name:
        kind = 'repair buffer: detour'
    elif re.match(r'(place|wire|load_slew|max_cap|rebuffer|split)', driver_name):
        kind = 'repair buffer: ' + re.match(r'(place|wire|load_slew|max_cap|rebuffer|split)', driver_name).group(1)
    else:
        kind = 'logic'
    kinds[kind] += 1
    if net.getName() not in nets:
        nets[net.getName()] = (kind, net, driver)
if unread:
    sys.exit('slew_categories: %d pins not found in the database, first %s' % (len(unread), unread[0]))

print('slew_categories: %d violating pins (%d of them antenna diodes) on %d nets; %d pins with a limit under %g ns left out'
      % (len(pins), diode_pins, len(nets), len(left_out), floor))
print('%-26s %6s %5s %9s %9s  %s' % ('kind', 'pins', 'nets', 'hpwl um', 'wire um', 'driver masters'))
for kind, count in kinds.most_common():
    rows = []
    masters = collections.Counter()
    for name, (k, net, driver) in nets.items():
        if k != kind:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if ok:
                xs.append(x / dbu)
                ys.append(y / dbu)
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0
        wire = net.getWire()
        rows.append((hpwl, wire.getLength() / dbu if wire else 0.0))
        if driver:
            masters[driver.getMaster().getName().replace('sky130_fd_sc_hd__', '')] += 1
    print('%-26s %6d %5d %9.0f %9.0f  %s' % (kind, count, len(rows), statistics.median(r[0] for r in rows),
                                         statistics.median(r[1] for r in rows),
                                         ', '.join('%s %d' % m for m in masters.most_common(4))))
