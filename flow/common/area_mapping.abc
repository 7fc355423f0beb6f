strash
&get -n
&fraig -x
&put
dc2
strash
&get -n
&dch -f
&nf -R 1000
&put
topo
stime -c
