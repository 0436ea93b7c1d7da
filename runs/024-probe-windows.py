# run 024: the narrowest window (setup slack plus the smaller hold slack of func and capture mode) behind each
# ready input, from the tables of 024-probe-ends.tcl; usage: python3 024-probe-windows.py TAG... reads TAG_func.tsv
# and TAG_capture.tsv
import csv,collections,sys
def load(f):
    d={}
    for r in csv.reader(open(f),delimiter='\t'):
        d[r[1]]=(r[0],)+tuple(float(x) if x not in ('nan','') else float('nan') for x in r[2:])
    return d
for tag in sys.argv[1:]:
  f=load(tag+'_func.tsv'); c=load(tag+'_capture.tsv')
  by=collections.defaultdict(list)
  for k,v in f.items():
    cv=c[k]; by[v[0]].append((v[1]+min(v[2],cv[2]), v[1]+v[2], k))
  print(tag, "  ".join("%s win %.1f (func-only %.1f)"%(p[:5],min(x[0] for x in l),min(x[1] for x in l)) for p,l in sorted(by.items())))
