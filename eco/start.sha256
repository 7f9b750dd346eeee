85353e26c91975171ba06213bbc8671098bdc7b1f3648122c740f368cc563b74  final.def of commit cf15105, rebuilt by make eco-reference
