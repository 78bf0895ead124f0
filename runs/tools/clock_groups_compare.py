"""Run-record analysis: summary of one clock_groups.tcl output, or of two
with the groups that moved most between them.
    python3 runs/tools/clock_groups_compare.py A.txt [B.txt]
"""
import sys,re
def load(p):
    d={}
    for l in open(p):
        if l.startswith('NET') and 'reg_mean' in l:
            f=l.split()
            g={f[i]:f[i+1] for i in range(len(f)-1)}
            d[f[1]]=(float(g['reg_min']),float(g['reg_max']),float(g['reg_mean']),int(g['fanout_regs']))
    return d
a=load(sys.argv[1])
if not a: sys.exit(f'{sys.argv[1]}: no register groups read')
def summ(d,name):
    mn=min(v[0] for v in d.values()); mx=max(v[1] for v in d.values())
    n=sum(v[3] for v in d.values()); m=sum(v[2]*v[3] for v in d.values())/n
    print(f"{name}: min {mn:.1f} max {mx:.1f} spread {mx-mn:.1f} mean {m:.1f} sinks {n}")
summ(a,sys.argv[1])
if len(sys.argv)>2:
    b=load(sys.argv[2]); summ(b,sys.argv[2])
    diffs=sorted((b[k][2]-a[k][2],k) for k in a if k in b)
    print("diff b-a: min %.1f max %.1f"%(diffs[0][0],diffs[-1][0]))
    for d,k in diffs[:5]+diffs[-8:]: print(f"  {d:+.1f} {k} {a[k][2]:.1f} -> {b[k][2]:.1f}")
