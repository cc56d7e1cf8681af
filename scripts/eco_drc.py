"""drc of the places that an eco changed, against the same places before it.

the layouts before and after the eco are compared layer by layer (xor, flat,
below the cells named by --skip); every difference, grown by --margin, gives a
window. both layouts are cut to the same windows and the flow's drc deck runs
on each cut. a marker of the eco's cut that the frozen cut lacks, by rule and
by shape, is a new marker and fails the check, unless its rule is named by
--allow: such markers are listed with their places and do not fail it. the
cut's edges give markers too, but the same ones on both sides.

fails when a layout, its top cell, the deck or a report is missing, when the
layouts do not differ at all, or when the deck's report can't be read.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(msg):
    print(f"eco drc: FAIL: {msg}")
    sys.exit(1)


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def flat_region(layout, top, layer, skip):
    it = db.RecursiveShapeIterator(layout, top, layer)
    if skip:
        it.unselect_cells(skip)
    region = db.Region(it)
    region.merge()
    return region


def windows(frozen, eco, skip, margin):
    (la, ta), (lb, tb) = frozen, eco
    if abs(la.dbu - lb.dbu) > 1e-12:
        fail("the two layouts have different database units")
    grow = int(round(margin / la.dbu))
    infos = {}
    for layout in (la, lb):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    changed = db.Region()
    per_layer = {}
    for key in sorted(infos):
        ia = la.find_layer(infos[key])
        ib = lb.find_layer(infos[key])
        ra = flat_region(la, ta, ia, skip) if ia is not None else db.Region()
        rb = flat_region(lb, tb, ib, skip) if ib is not None else db.Region()
        diff = ra ^ rb
        if not diff.is_empty():
            per_layer[key] = diff.count()
            changed += diff.sized(grow)
    changed.merge()
    # boxes, merged again until none overlap
    boxes = [p.bbox() for p in changed.each()]
    merged = True
    while merged:
        merged = False
        out = []
        for box in boxes:
            for i, other in enumerate(out):
                if box.overlaps(other) or box.touches(other):
                    out[i] = other + box
                    merged = True
                    break
            else:
                out.append(box)
        boxes = out
    return boxes, per_layer


def cut(layout, top, boxes, path):
    # clip keeps the hierarchy; one cell a window under a new top cell
    clip_top = layout.create_cell("ECO_DRC_CUT")
    for box in boxes:
        index = layout.clip(top.cell_index(), box)
        clip_top.insert(db.CellInstArray(index, db.Trans()))
    opt = db.SaveLayoutOptions()
    opt.select_cell(clip_top.cell_index())
    layout.write(path, opt)


def run_decks(deck, jobs):
    # both cuts at once: (gds, report, log) each
    if not os.path.isfile(deck):
        fail(f"no deck {deck}")
    running = []
    for gds, report, log in jobs:
        cmd = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
        out = open(log, "w")
        running.append((subprocess.Popen(cmd, stdout=out, stderr=subprocess.STDOUT), out, gds, report, log))
    for proc, out, gds, report, log in running:
        rc = proc.wait()
        out.close()
        if rc != 0:
            fail(f"the deck stopped with exit code {rc} on {gds} (see {log})")
        if not os.path.isfile(report):
            fail(f"the deck wrote no report {report}")


def markers(report):
    db_ = rdb.ReportDatabase("")
    try:
        db_.load(report)
    except Exception as exc:  # an unread report is a failure
        fail(f"can't read {report}: {exc}")
    found = {}
    # the deck nests no categories; an item's category is its rule
    names = {c.rdb_id(): c.name() for c in db_.each_category()}
    for item in db_.each_item():
        rule = names.get(item.category_id())
        if rule is None:
            fail(f"{report}: an item of no known rule")
        shapes = tuple(sorted(str(v) for v in item.each_value()))
        found.setdefault(rule, []).append(shapes)
    return found


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--frozen", required=True)
    ap.add_argument("--eco", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--skip", default="", help="cell whose contents the xor leaves out")
    ap.add_argument("--deck", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--margin", type=float, default=3.0, help="um around each difference")
    ap.add_argument("--allow", action="append", default=[], help="rule whose new markers are listed, not failed")
    args = ap.parse_args()

    os.makedirs(args.out, exist_ok=True)
    frozen = load(args.frozen, args.top)
    eco = load(args.eco, args.top)
    boxes, per_layer = windows(frozen, eco, args.skip, args.margin)
    if not boxes:
        fail("the layouts do not differ, so there is nothing to judge")
    area = sum(b.area() for b in boxes) * frozen[0].dbu ** 2
    print(f"eco drc: {len(boxes)} windows, {area:.1f} um2, differences on "
          + ", ".join(f"{l}/{d} ({n})" for (l, d), n in sorted(per_layer.items())))

    jobs = []
    for name, (layout, top) in (("frozen", frozen), ("eco", eco)):
        gds = os.path.join(args.out, f"{name}_cut.gds")
        cut(layout, top, boxes, gds)
        report = os.path.join(args.out, f"{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        jobs.append((gds, report, os.path.join(args.out, f"{name}.log")))
    run_decks(args.deck, jobs)
    results = {name: markers(report) for name, (_, report, _) in zip(("frozen", "eco"), jobs)}

    new = 0
    allowed = []
    rules = sorted(set(results["frozen"]) | set(results["eco"]))
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write(f"windows {len(boxes)} area_um2 {area:.1f}\n")
        for box in boxes:
            out.write(f"window {box.to_dtype(frozen[0].dbu)}\n")
        for rule in rules:
            before = results["frozen"].get(rule, [])
            after = results["eco"].get(rule, [])
            left = list(before)
            added = 0
            for shapes in after:
                if shapes in left:
                    left.remove(shapes)
                else:
                    added += 1
                    if rule in args.allow:
                        allowed.append((rule, shapes))
            if rule not in args.allow:
                new += added
            line = f"rule {rule} frozen {len(before)} eco {len(after)} new {added}"
            line += " (allowed)" * (rule in args.allow and added > 0)
            out.write(line + "\n")
            if after or before:
                print("eco drc: " + line)
        for rule, shapes in allowed:
            out.write(f"allowed {rule} {' '.join(shapes)}\n")
    for rule, shapes in allowed:
        print(f"eco drc: allowed new marker {rule} {' '.join(shapes)}")
    if new:
        fail(f"{new} markers in the eco's windows that the frozen layout lacks")
    print(f"eco drc: PASS, no new marker in {len(boxes)} windows"
          + f" beyond {len(allowed)} in allowed rules" * bool(allowed))


if __name__ == "__main__":
    main()
