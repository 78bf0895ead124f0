"""Run-record analysis: what the clock trim would do to a clock_groups.tcl
output. Every register group whose earliest pin lies below the latest pin
less the window is lifted by what it lacks, with no bound on the lift, and
the mean over every register pin is given before and after.
    python3 runs/tools/trim_estimate.py GROUPS.txt [WINDOW_PS]
"""
import sys
def load(p):
    d={}
    for l in open(p):
        if l.startswith('NET') and 'reg_mean' in l:
            f=l.split(); g={f[i]:f[i+1] for i in range(len(f)-1)}
            d[f[1]]=(float(g['reg_min']),float(g['reg_max']),float(g['reg_mean']),int(g['fanout_regs']))
    return d
w=float(sys.argv[2]) if len(sys.argv)>2 else 34
d=load(sys.argv[1])
if not d: sys.exit(f'{sys.argv[1]}: no register groups read')
mx=max(v[1] for v in d.values()); fl=mx-w
n=sum(v[3] for v in d.values()); m0=sum(v[2]*v[3] for v in d.values())/n
lift=sum(max(0,fl-v[0])*v[3] for v in d.values())/n
big=sorted(((fl-v[0]),k) for k,v in d.items() if fl-v[0]>0)[-3:]
print(f"{sys.argv[1]}: mean {m0:.1f} max {mx:.1f} floor {fl:.1f} lifted mean {m0+lift:.1f} (+{lift:.1f}), largest lifts {[round(b[0],1) for b in big]}")
