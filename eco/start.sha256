2a44a5804f4fec8540e92cd9b522e04d096e614aa33fb7e7162f7cda790a5459  final.def of commit 4a03716, rebuilt by make eco-reference
