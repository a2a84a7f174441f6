# Live deferral counter of the status unit: it adds the registered sum of the tiles' flags and saturates at the top

[tasks]
prove
bounded

[options]
prove: mode prove
prove: depth 3
bounded: mode bmc
bounded: depth 4
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top pbuf_status DFFHQNx1_ASAP7_75t_R.v pbuf_sync.sv pbuf_status.sv
prep -top pbuf_status

[files]
src/DFFHQNx1_ASAP7_75t_R.v
src/pbuf_sync.sv
src/pbuf_status.sv
