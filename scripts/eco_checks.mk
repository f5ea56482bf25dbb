# Project checks of the changed top
