# written by scripts/base_layers.py from the final DEF of the base revision's release 1.3 database
# group, lines, sha256 of the sorted lines
outline 1626 6c355f5601aa04e94aa68cadace7c44264e193808702afec9ed5060f283b3123
instances 57211 51de22c7206c8e5d9064d5fcce419afd35f446d9bd208a6badc737263af67cef
fill 324047 88aa1838f5478778ef73811f53313b4f59485d5f9db810c1e147457df9763c2c
pins 1099 27670bb2a654c3495f4c3119aae347170ebe2bfe2e7cbfda5c6c0d2bd7da9799
base_layers 039cbd52b72021ad6377a9f626ec7fbbff857e7e5d7a6eef4b47fbad92431cb8
