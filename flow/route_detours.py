"""Detours in a level's global-route guides, for reading where the router went round a crowded
patch. Run with OpenROAD's Python: openroad -python -exit flow/route_detours.py DATABASE.odb

For each signal and clock net with guides: the guide length on M2 to M5 (distinct gcells of each
layer times the slice's gcell of 0.57 um, pin stacks included, so a few um over the wire) against the half
perimeter of its pins. Prints each kind's totals, the count of nets with more than 30 um of
detour and the eight worst. A report, not a check.
"""
import odb, sys, collections
path = sys.argv[1]
db = odb.dbDatabase.create(); odb.read_db(db, path); b = db.getChip().getBlock(); u = b.getDbUnitsPerMicron()
gcell = 0.57
rows = []
for net in b.getNets():
    if net.isSpecial(): continue
    guides = net.getGuides()
    if not guides: continue
    cells = set()
    for g in guides:
        layer = g.getLayer().getName()
        if layer not in ('M2', 'M3', 'M4', 'M5'): continue
        r = g.getBox()
        for i in range(int(round((r.xMax() - r.xMin()) / u / gcell))):
            for j in range(int(round((r.yMax() - r.yMin()) / u / gcell))):
                cells.add((layer, r.xMin() + i, r.yMin() + j))
    xs = []; ys = []
    for it in net.getITerms():
        ok, x, y = it.getAvgXY()
        if ok: xs.append(x); ys.append(y)
    for bt in net.getBTerms():
        ok, x, y = bt.getFirstPinLocation()
        if ok: xs.append(x); ys.append(y)
    if len(xs) < 2: continue
    hpwl = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / u
    length = len(cells) * gcell
    rows.append((length - hpwl, length, hpwl, net.getSigType(), net.getName()))
if not rows:
    sys.exit(f'route_detours: no net of {path} has global-route guides')
rows.sort(reverse=True)
for kind in ('SIGNAL', 'CLOCK'):
    sel = [r for r in rows if r[3] == kind]
    big = [r for r in sel if r[0] > 30]
    print(f'{kind}: {len(sel)} nets, guide length {sum(r[1] for r in sel):.0f} um, HPWL {sum(r[2] for r in sel):.0f} um, '
          f'{len(big)} nets with more than 30 um of detour')
    for r in sel[:8]: print(f'   {r[4]}: guides {r[1]:.1f} um, HPWL {r[2]:.1f} um')
