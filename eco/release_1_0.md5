2e79afab3e69b6d02082521c607b5cd6  6_final.def
