import sys
routed = dict(l.rstrip('\n').split('\t') for l in open(sys.argv[2]))
rows = []
for l in open(sys.argv[1]):
    n, s = l.rstrip('\n').split('\t')
    r = routed.get(n)
    rows.append((n, float(s), float(r) if r else None))
diffs = [r - s for n, s, r in rows if r is not None]
missing = sum(1 for x in rows if x[2] is None)
over = sum(1 for d in diffs if abs(d) > 0.4)
print(f"{sys.argv[1]}: n={len(rows)} missing={missing} over={over} worst={max(map(abs,diffs)):.3f} mean={sum(diffs)/len(diffs):+.3f} min_cts={min(s for n,s,r in rows):.3f}")
for n, s, r in sorted(rows, key=lambda x: -abs((x[2] or 99) - x[1]))[:int(sys.argv[3]) if len(sys.argv) > 3 else 5]:
    print(f"  {n:60s} {s:7.3f} {r if r is None else round(r,3)}")
