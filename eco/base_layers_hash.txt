# written by scripts/base_layers.py from the final DEF of the flow-hash revision's release 1.3 database
# group, lines, sha256 of the sorted lines
outline 1626 6c355f5601aa04e94aa68cadace7c44264e193808702afec9ed5060f283b3123
instances 60665 5bb323b791aa6d5a42eed3d88f201f092fc0d7f74f1dc3a613fda67285b7d2f9
fill 314948 ce871451698dc037a5deb115af173f756cd80168a7eb951f0506aafee167a5e0
pins 1099 27670bb2a654c3495f4c3119aae347170ebe2bfe2e7cbfda5c6c0d2bd7da9799
base_layers 86c75a9cd9dc71b2b7da180a25eace79965fbb63ad76dba22f2ba692839343cd
