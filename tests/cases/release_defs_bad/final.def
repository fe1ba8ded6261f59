a layout that differs from the release
