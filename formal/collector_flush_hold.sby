[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 24
multiclock on
timeout 900

[engines]
smtbmc z3

[script]
read_rtlil proof.il

[files]
proof.il
