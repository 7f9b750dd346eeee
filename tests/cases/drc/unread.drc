m2 = input(20, 0)
m3 = input(30, 0)
min_space = 18.nm
m2.space(18.nm).polygons.output("M2.S.1", "M2.S.1 : Min. spacing between two M2' edges : 18nm")
m3.space(min_space).polygons.output("M3.S.1", "M3.S.1 : Min. spacing between two M3' edges : 18nm")
