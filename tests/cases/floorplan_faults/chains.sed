# first register of chain 5 moved to the end of chain 0
/^5	0	/ {
  h
  d
}
$ {
  p
  x
  s/^5	0	/0	9999	/
}
