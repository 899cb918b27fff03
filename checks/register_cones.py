import re
import sys


# cells of a netlist: name, cell and pin connections
def parse(path):
    txt=open(path).read()
    insts={}
    for m in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', txt, re.S|re.M):
        cell,name,body=m.groups()
        pins=dict((p, n.strip()) for p,n in re.findall(r'\.(\w+)\(([^()]*)\)', body))
        insts[name.strip()]=(cell,pins)
    return insts
def isreg(c): return c.startswith(('sg13g2_dfrbp','sg13g2_sdf','sg13g2_dl','RM_'))
def cones(path):
    I=parse(path); drv={}
    for n,(c,p) in I.items():
        for pin,net in p.items():
            if pin in ('Y','X','Q','Q_N','L_HI','L_LO','A_DOUT') or pin.startswith('A_DOUT'): drv[net]=(n,c)
    memo={}
    def src(net,seen):
        if net in memo: return memo[net]
        if net not in drv: r=frozenset([net])
        else:
            n,c=drv[net]
            if isreg(c): r=frozenset([n.replace('\\','').split('$')[0]])
            elif n in seen: r=frozenset()
            else:
                seen.add(n); s=set()
                for pin,nn in I[n][1].items():
                    if pin not in ('Y','X'): s|=src(nn,seen)
                r=frozenset(s)
        memo[net]=r; return r
    out={}
    sys.setrecursionlimit(100000)
    for n,(c,p) in I.items():
        if c.startswith(('sg13g2_dfrbp','sg13g2_sdf')):
            out[n.replace('\\','').split('$')[0]]=src(p['D'],set())
    return out
a=cones(sys.argv[1]); b=cones(sys.argv[2])
print('registers', len(a), len(b))
print('only in new:', sorted(set(b)-set(a)))
print('only in old:', sorted(set(a)-set(b)))
for k in sorted(set(a)&set(b)):
    if a[k]!=b[k]: print('changed cone:', k, 'new inputs', sorted(b[k]-a[k]), 'lost', sorted(a[k]-b[k]))
