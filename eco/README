This folder holds the RTL and test patches that an ECO applies to a copy of the sources.
The kit-update ECO repairs the routed databases by script and changes neither, so there are none.
