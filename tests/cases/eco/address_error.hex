// address error run: header only, the run takes no samples
@0
464f4142454e4348
0000000000000000
0000000000000000
0000000000000000
0000000000004e20
0000000000000002
0000000000000000
0000000000000000
